# Hand-off views of the layout

# Leave the database as it is: the M8 supply pins that this session adds for
# the abstract are never written back.
set out $::env(HANDOFF_OUT)
set source_line $::env(HANDOFF_SOURCE)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  upvar dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Physical-only masters: no pin but supplies (fill, decap, taps)
set physical {}
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
dict for {master count} $counts {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
set physical [lsort $physical]
puts "handoff: physical-only masters: $physical"

# LVS netlist: every instance, fill and taps too, with the supplies
write_verilog -include_pwr_gnd $out/netlist/fgu_lvs.v
# Gate-level simulation netlist: without the physical-only cells
write_verilog -remove_cells $physical $out/netlist/fgu_sim.v

# Supply straps on M8 and M9. Signals stop at M7, so every shape up there
# must belong to VDD or VSS; anything else would need an obstruction.
set supply_layers {M8 M9}
set straps [open $::env(HANDOFF_STRAPS) w]
puts $straps "# net layer xmin ymin xmax ymax (um): supply straps on M8 and M9, from $source_line"
set foreign 0
set tops [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        continue
      }
      if {!$supply} {
        puts "handoff: FAIL special wire of [$net getName] on $layer"
        incr foreign
        continue
      }
      puts $straps [list [$net getName] $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set top ""
    # opcode 12 is END_DECODE
    while {[$decoder next] != 12} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
          set top $layer
        }
      }
    }
    if {$top ne ""} {
      dict incr tops [$top getName]
      if {[$top getName] in $supply_layers} {
        puts "handoff: FAIL signal wire of [$net getName] on [$top getName]"
        incr foreign
      }
    }
  }
}
close $straps
puts "handoff: routed nets by their top layer: $tops"
if {![dict size $tops]} {
  error "handoff: no routed wire was decoded; the check of M8 and M9 would prove nothing"
}
if {$foreign} {
  error "handoff: $foreign nets other than the supplies have metal on M8 or M9; the abstract would need obstructions there"
}

# Give VDD and VSS a pin on every strap layer that has none yet. The grid
# names M9 alone as its pin layer; the chip team may join on M8 too.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
  }
  set have {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set have [[$box getTechLayer] getName] 1
    }
  }
  set added 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers || [dict exists $have $layer]} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  puts "handoff: $name had pins on [lsort [dict keys $have]]; added $added strap pins"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_RAW)

# Signal pins by edge, in order along the edge (west and east bottom to
# top, south left to right), for the integration notes
set die [$block getDieArea]
set pins [open $::env(HANDOFF_PINS) w]
puts $pins "# edge order name layer x y (um, pin centre): signal pins of fgu, from $source_line"
puts $pins "# die [um [$die dx]] [um [$die dy]]"
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west; set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east; set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south; set along $x
      } else {
        set edge north; set along $x
      }
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $pins [list $edge [incr order] $name $layer $x $y]
  }
}
close $pins
puts "handoff: die [um [$die dx]] x [um [$die dy]] um; layout session done"
