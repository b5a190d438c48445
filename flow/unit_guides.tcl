# Placement guides for the units that global placement would split
#
# The crossing FIFOs' storage registers (u_egress.u_xcross) load one
# 144-bit bus, the buffer's read response with the reader's entry fields,
# and are read by the transmit side's multiplexers in front of the remap
# east of the map macros. Left to itself, global placement put about half of
# them into the bank channels west of the maps (run 13). A guide keeps every
# register of the unit, the unnamed cells that serve them alone and the
# registers that drive their write data in one band east of the maps during
# global placement; flow/release_guides.tcl removes it afterwards, so that
# the legalizer, the clock tree and timing repair treat those cells as free
# ones and place their buffers among them. The band leaves a strip along the
# east edge of map copy 1, whose pins face it, to the reader.
#
# Judged at global routing (runs record 15), the guide gave more nets across
# the maps and more overflow than the placer's own spread, so the layout
# keeps it off: FGU_XCROSS_GUIDE_WIDTH sets the band's width in um, and 0
# turns the guide off.

set width [expr {[info exists ::env(FGU_XCROSS_GUIDE_WIDTH)] ? $::env(FGU_XCROSS_GUIDE_WIDTH) : 0}]
if {$width > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [ord::microns_to_dbu $::env(FGU_XCROSS_GUIDE_GAP)]

  # East edge of the map copies
  set map_east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
      set x [[$inst getBBox] xMax]
      if {$map_east eq "" || $x > $map_east} {
        set map_east $x
      }
    }
  }
  if {$map_east eq ""} {
    error "unit guides: no map macro placed"
  }
  set x0 [expr {$map_east + $gap}]
  set x1 [expr {$x0 + [ord::microns_to_dbu $width]}]
  set y0 [$core yMin]
  set y1 [$core yMax]

  # The band must hold no SRAM
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "unit guides: the crossing band overlaps [$inst getName]"
      }
    }
  }

  set region [odb::dbRegion_create $block guide_xcross]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region guide_xcross]
  set count 0
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match {u_egress.u_xcross.*} [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      dict set members $inst 1
      incr count
    }
  }
  if {$count == 0} {
    error "unit guides: no instance of u_egress.u_xcross"
  }
  set registers $count

  # Only registers keep their unit's name. Add the unnamed cells that serve
  # the unit alone: those whose outputs load only its cells (the write
  # enables' multiplexers) or whose inputs come only from its cells (the
  # read multiplexers), in two rounds, since the read multiplexers are two
  # levels deep. More rounds reach into the remap's logic.
  for {set round 0} {$round < 2} {incr round} {
    set joining {}
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || [$inst getGroup] ne "NULL" \
          || [[$inst getMaster] getType] ne "CORE" || [string match u_* [$inst getName]]} {
        continue
      }
      set outputs 0
      set inputs 0
      set loads_ours 1
      set drivers_ours 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set port [expr {[llength [$net getBTerms]] > 0}]
        if {[$iterm isOutputSignal]} {
          incr outputs
          if {$port} {
            set loads_ours 0
          }
          foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && ![dict exists $members [$other getInst]]} {
              set loads_ours 0
            }
          }
        } elseif {[$iterm isInputSignal]} {
          incr inputs
          if {$port} {
            set drivers_ours 0
          }
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![dict exists $members [$other getInst]]} {
              set drivers_ours 0
            }
          }
        }
      }
      if {($outputs && $loads_ours) || ($inputs && $drivers_ours)} {
        lappend joining $inst
      }
    }
    foreach inst $joining {
      $group addInst $inst
      dict set members $inst 1
    }
    incr count [llength $joining]
  }

  # The registers that drive the FIFOs' write data, the buffer's read
  # response and the reader's entry fields, join the band too, after the
  # rounds above so that their own input logic stays beside the banks. Each
  # of their outputs loads 32 FIFO entries: with the registers west of the
  # maps, the buffering of those nets crossed the maps several times a bit.
  set feeders 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern {u_ingress.u_xbuf.rd_rsp_data* u_core_ctrl.u_reader.push_meta*} {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr feeders
        break
      }
    }
  }
  if {$feeders == 0} {
    error "unit guides: no register of the FIFOs' write data"
  }

  puts [format "Unit guides: %d registers of u_egress.u_xcross, %d cells that serve them alone and %d write data registers in x %.2f to %.2f um" \
    $registers [expr {$count - $registers}] $feeders \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}
