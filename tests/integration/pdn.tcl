# Power grid of the four-port top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set strap_pitch 20.0
set strap_width 1.6

# Find a block's straps on one layer in the top's coordinates: a list of
# centres in um across the strap, each with its net, lowest first
proc block_straps {inst layer} {
  set transform [$inst getTransform]
  set straps {}
  foreach net {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2000.0}]
        } else {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2000.0}]
        }
        lappend straps [list $centre $net]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

# Find the first strap of a block's pattern at or above low, walking down
# from the block's lowest strap by half pitches, and how many whole pairs
# fit below high. Returns the offset from the core edge, net and count.
proc strap_pattern {straps low high core_edge} {
  global strap_pitch strap_width
  lassign [lindex $straps 0] centre net
  set half [expr {$strap_pitch / 2}]
  set steps [expr {int(floor(($centre - $low - $strap_width) / $half))}]
  set first [expr {$centre - $steps * $half}]
  if {$steps % 2} {
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
  set pairs [expr {int(floor(($high - $strap_width - $first - $half) / $strap_pitch)) + 1}]
  return [list [expr {$first - $core_edge}] [expr {$net eq "VDD" ? "POWER" : "GROUND"}] $pairs $first]
}

# Sort the blocks into the west and east columns and the two rows
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  }
}
set die_middle [expr {([$core xMin] + [$core xMax]) / 2000.0}]
set west {}
set east {}
foreach inst $blocks {
  if {[lindex [$inst getLocation] 0] / 1000.0 < $die_middle} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
set west_edge 0
foreach inst $west {
  set west_edge [expr {max($west_edge, [[$inst getBBox] xMax] / 1000.0)}]
}
set east_edge [expr {[$core xMax] / 1000.0}]
foreach inst $east {
  set east_edge [expr {min($east_edge, [[$inst getBBox] xMin] / 1000.0)}]
}
set channel_middle [expr {($west_edge + $east_edge) / 2}]

# Check that the rows share one M8 pattern, which the row spacing gives
set m8_phases {}
foreach inst $blocks {
  lassign [lindex [block_straps $inst M8] 0] centre net
  lappend m8_phases "[format %.3f [expr {fmod($centre, $strap_pitch)}]] $net"
}
if {[llength [lsort -unique $m8_phases]] != 1} {
  error "the blocks' M8 straps lie on different patterns: [lsort -unique $m8_phases]"
}

# The grid: rails on M1 and M2 and M5 stripes for the top's cells, as in
# the block, and straps on M8 and M9 on the lines of the block's straps.
# The M9 straps follow each column's pattern, since a mirrored block's
# straps lie 4.216 um from its east edge and 9.484 um from its west edge
# and the two columns cannot share one 20 um pattern with their pins on
# the tracks. Each pattern stops short of the middle of the receive channel.
set cut_pitch 0.114
define_pdn_grid -name top_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.216 -spacing 2.284 -pitch 5.0 -offset 2.0

set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
lassign [strap_pattern [block_straps [lindex $blocks 0] M8] $core_bottom $core_top $core_bottom] offset net pairs first
puts "Top grid: M8 from $first um, [string tolower $net] first"
add_pdn_stripe -grid top_grid -layer M8 -width $strap_width -spacing 8.4 -pitch $strap_pitch \
  -offset $offset -starts_with $net

set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
foreach column {west east} low [list $core_left $channel_middle] high [list $channel_middle $core_right] {
  set inst [lindex [set $column] 0]
  lassign [strap_pattern [block_straps $inst M9] $low $high $core_left] offset net pairs first
  puts "Top grid: $column column M9 from $first um, [string tolower $net] first, $pairs pairs"
  add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -spacing 8.4 -pitch $strap_pitch \
    -offset $offset -starts_with $net -number_of_straps $pairs
}

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5} -cut_pitch $cut_pitch
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch $cut_pitch -min_width_layers {M6}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch
