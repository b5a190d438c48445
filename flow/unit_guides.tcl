# Placement guides for the units that global placement would split
#
# The crossing FIFOs' storage registers (u_egress.u_xcross) load one
# 144-bit bus, the buffer's read response with the reader's entry fields,
# and are read by the transmit side's multiplexers in front of the remap
# east of the map macros. Left to itself, global placement put about half of
# them into the bank channels west of the maps (run 13). A guide keeps the
# unit's registers, the unnamed cells that go with them and the registers
# that drive their write data in one band east of the maps during global
# placement; flow/release_guides.tcl removes it afterwards, so that the
# legalizer, the clock tree and timing repair treat those cells as free
# ones and place their buffers among them. The band leaves a strip along the
# east edge of map copy 1, whose pins face it, to the reader.
#
# Global placement keeps every cell that is not in the band out of it, so
# the band must take all the logic that belongs east of the maps:
# FGU_XCROSS_GUIDE_UNITS names the units whose registers join it, and
# FGU_XCROSS_GUIDE_MEMBERS chooses the unnamed cells, either those that
# serve the units alone ("served") or every cell that most of its
# neighbours tie to them ("connected"). FGU_XCROSS_GUIDE_SPLIT = 1 cuts the
# band by clock domain, the core clock's part next to the maps.
#
# Judged at global routing and beyond (runs records 15, 23 and 35), no form
# of the guide was kept, so the layout keeps it off: FGU_XCROSS_GUIDE_WIDTH
# sets the band's width in um, and 0 turns the guide off.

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

  # The units whose registers join the band: the crossing FIFOs, and
  # with FGU_XCROSS_GUIDE_UNITS the transmit units that read them too
  set units [expr {[info exists ::env(FGU_XCROSS_GUIDE_UNITS)] ? $::env(FGU_XCROSS_GUIDE_UNITS) : "u_egress.u_xcross"}]
  proc in_units {name units} {
    foreach unit $units {
      if {[string match "$unit.*" $name]} {
        return 1
      }
    }
    return 0
  }

  # The band must hold no SRAM but those of the guided units
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ![in_units [$inst getName] $units]} {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "unit guides: the crossing band overlaps [$inst getName]"
      }
    }
  }

  set count 0
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[in_units [$inst getName] $units] && [$inst getGroup] eq "NULL" \
        && [[$inst getMaster] getType] eq "CORE"} {
      dict set members $inst 1
      incr count
    }
  }
  if {$count == 0} {
    error "unit guides: no instance of $units"
  }
  set registers $count

  # Only registers keep their unit's name. FGU_XCROSS_GUIDE_MEMBERS chooses
  # which unnamed cells join them: "served" takes the cells that serve the
  # units alone, "connected" every cell that most of its neighbours tie to
  # the units.
  set mode [expr {[info exists ::env(FGU_XCROSS_GUIDE_MEMBERS)] ? $::env(FGU_XCROSS_GUIDE_MEMBERS) : "served"}]
  if {$mode eq "connected"} {
    # Global placement keeps every other cell out of the band, so a cell
    # of the units' logic left out of it lands west of the maps. Label each
    # named register 1 in the guided units and 0 elsewhere; each unnamed
    # cell then takes the label that most of its labelled neighbours carry,
    # over nets of at most 40 pins, in six rounds.
    set label [dict create]
    set unnamed {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      if {[string match u_* [$inst getName]]} {
        dict set label $inst [in_units [$inst getName] $units]
      } else {
        lappend unnamed $inst
      }
    }
    set neighbours [dict create]
    foreach inst $unnamed {
      set list {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
          continue
        }
        foreach other $pins {
          set other_inst [$other getInst]
          if {$other_inst ne $inst} {
            lappend list $other_inst
          }
        }
      }
      dict set neighbours $inst $list
    }
    for {set round 0} {$round < 6} {incr round} {
      set joining {}
      foreach inst $unnamed {
        if {[dict exists $label $inst]} {
          continue
        }
        set ours 0
        set theirs 0
        foreach other [dict get $neighbours $inst] {
          if {[dict exists $label $other]} {
            if {[dict get $label $other]} {
              incr ours
            } else {
              incr theirs
            }
          }
        }
        if {$ours + $theirs > 0} {
          lappend joining $inst [expr {$ours > $theirs}]
        }
      }
      foreach {inst value} $joining {
        dict set label $inst $value
      }
    }
    foreach inst $unnamed {
      if {[dict exists $label $inst] && [dict get $label $inst] && [$inst getGroup] eq "NULL"} {
        dict set members $inst 1
        incr count
      }
    }
  } elseif {$mode eq "served"} {
    # The cells whose outputs load only the units' cells (the write enables'
    # multiplexers) or whose inputs come only from them, in two rounds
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
        dict set members $inst 1
      }
      incr count [llength $joining]
    }
  } else {
    error "unit guides: FGU_XCROSS_GUIDE_MEMBERS is served or connected, not $mode"
  }

  # The registers that drive the FIFOs' write data, the buffer's read
  # response and the reader's entry fields, join the band too, after the
  # rounds above so that their own input logic stays beside the banks. Each
  # of their outputs loads 32 FIFO entries: with the registers west of the
  # maps, the buffering of those nets crossed the maps several times a bit.
  set feeders 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $members $inst]} {
      continue
    }
    foreach pattern {u_ingress.u_xbuf.rd_rsp_data* u_core_ctrl.u_reader.push_meta*} {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        incr feeders
        break
      }
    }
  }
  if {$feeders == 0} {
    error "unit guides: no register of the FIFOs' write data"
  }

  # With FGU_XCROSS_GUIDE_SPLIT = 1 the band is cut in two at the share of
  # the members' cell area that the core clock drives: the FIFOs' storage
  # and write side in the west part, next to the maps, and the transmit
  # side east of it. The core clock enters at the west edge, so its tree
  # then reaches the storage as soon as it has crossed the maps, and the
  # transmit clock, which enters at the east edge, drives the east part.
  set split [expr {[info exists ::env(FGU_XCROSS_GUIDE_SPLIT)] ? $::env(FGU_XCROSS_GUIDE_SPLIT) : 0}]
  set xs $x0
  set core_members [dict create]
  if {$split} {
    # The domain of a register: follow its clock pin back through the
    # gates and buffers to the select cell of one of the two controllers
    proc clock_domain {inst} {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        return ""
      }
      set front [list [$iterm getNet]]
      for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
          if {$net eq "NULL"} {
            continue
          }
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set source [$driver getInst]
            if {[string match u_occ_core.u_select.* [$source getName]]} {
              return core
            }
            if {[string match u_occ_tx.u_select.* [$source getName]]} {
              return tx
            }
            foreach input [$source getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
        set front $next
      }
      return ""
    }
    set domain [dict create]
    dict for {inst value} $members {
      if {[[$inst getMaster] isSequential]} {
        set name [clock_domain $inst]
        if {$name eq ""} {
          error "unit guides: no controller drives the clock of [$inst getName]"
        }
        dict set domain $inst [expr {$name eq "core"}]
      }
    }
    # Each other member takes the domain that most of its member
    # neighbours carry, in six rounds; the rest go to the transmit side
    for {set round 0} {$round < 6} {incr round} {
      set joining {}
      dict for {inst value} $members {
        if {[dict exists $domain $inst]} {
          continue
        }
        set core_votes 0
        set tx_votes 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
          }
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $domain $other_inst]} {
              if {[dict get $domain $other_inst]} {
                incr core_votes
              } else {
                incr tx_votes
              }
            }
          }
        }
        if {$core_votes + $tx_votes > 0} {
          lappend joining $inst [expr {$core_votes > $tx_votes}]
        }
      }
      foreach {inst value} $joining {
        dict set domain $inst $value
      }
    }
    set core_area 0
    set all_area 0
    dict for {inst value} $members {
      set master [$inst getMaster]
      set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      set all_area [expr {$all_area + $area}]
      if {[dict exists $domain $inst] && [dict get $domain $inst]} {
        dict set core_members $inst 1
        set core_area [expr {$core_area + $area}]
      }
    }
    set xs [expr {$x0 + round(($x1 - $x0) * $core_area / $all_area)}]
    set region [odb::dbRegion_create $block guide_xcross_core]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $xs $y1
    set group [odb::dbGroup_create $region guide_xcross_core]
    dict for {inst value} $core_members {
      $group addInst $inst
    }
    puts [format "Unit guides: %d cells of the core clock's side (%.0f um2 of %.0f) in x %.2f to %.2f um" \
      [dict size $core_members] $core_area $all_area \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $xs]]
  }

  set region [odb::dbRegion_create $block guide_xcross]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $xs $y0 $x1 $y1
  set group [odb::dbGroup_create $region guide_xcross]
  dict for {inst value} $members {
    if {![dict exists $core_members $inst]} {
      $group addInst $inst
    }
  }

  puts [format "Unit guides: %d registers of %s, %d other cells (%s) and %d write data registers; band x %.2f to %.2f um" \
    $registers $units [expr {$count - $registers}] $mode $feeders \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}
