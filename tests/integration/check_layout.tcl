# Checks of the routed top

read_db $::env(QUAD_RESULTS)/6_final.odb
set block [ord::get_db_block]
set checks $::env(QUAD_CHECKS)

# Check that every supply net is one piece with every block's pins on it
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $checks/power_grid_$net.rpt
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    puts "Supply: [$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}

# Count the top's M9 straps lying on each block's M9 supply pins
set m9 [[ord::get_db_tech] findLayer M9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set transform [$inst getTransform]
  foreach pin {VDD VSS} {
    set covered 0
    set straps 0
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        incr straps
        set rect [$box getBox]
        $transform apply $rect
        foreach swire [[$block findNet $pin] getSWires] {
          foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9 && [$wire xMin] <= [$rect xMin] && [$wire xMax] >= [$rect xMax]
                && [$wire yMin] <= [$rect yMin] && [$wire yMax] >= [$rect yMax]} {
              incr covered
              break
            }
          }
        }
      }
    }
    puts "Supply: [$inst getName]/$pin $covered of $straps M9 straps covered by the top's grid"
  }
}

check_placement -verbose
puts "Checks: done"
