# Straps over the blocks

# Lay an M9 strap of the top over every M9 strap of each block, from the
# bottom to the top of the grid. The grid generator stops the top's straps
# short of each block, which leaves the block's supply pins unconnected,
# although the straps lie on the same lines.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set low ""
set high ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
      }
    }
  }
}

set laid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set transform [$inst getTransform]
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        set key "$net [$rect xMin]"
        if {$key in $laid} {
          continue
        }
        lappend laid $key
        odb::dbSBox_create $swire $m9 [$rect xMin] $low [$rect xMax] $high STRIPE
      }
    }
  }
}
puts "Top grid: [llength $laid] M9 straps laid over the blocks"

# Widen M7 at the vias to M8, as in the block
source $::env(FGU_ROOT)/flow/pdn_pads.tcl

# Check that every block's supply pins reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
