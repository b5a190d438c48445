# South pins under the cell areas only
#
# A pin under an SRAM reaches the cells only through the die margin and the
# gcell rows along the south edge, where the nets that cross the SRAM
# columns on M6 already crowd: global routing left its last gcell edges
# over capacity in those rows, and fewer in the north ones, which have no
# pins. Once the SRAMs stand, this moves the south pins, in their order
# along the edge, into the stretches of the edge that lie under cell areas,
# spread evenly over their joint length.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
# keep this far from an SRAM's side, and from the die's corners
set clearance [expr {[lindex $::env(MACRO_PLACE_HALO) 0] + 1.0}]
set edge_margin 6.0

# the SRAMs that reach down to the south rows
set core [$block getCoreArea]
set low [expr {[$core yMin] + [ord::microns_to_dbu 10.0]}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $low} {
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}] \
                          [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]]
  }
}
set blocked [lsort -real -index 0 $blocked]

# the free stretches of the edge
set spans {}
set from $edge_margin
foreach range $blocked {
  lassign $range x0 x1
  if {$x0 > $from} {
    lappend spans [list $from $x0]
  }
  if {$x1 > $from} {
    set from $x1
  }
}
if {$die_width - $edge_margin > $from} {
  lappend spans [list $from [expr {$die_width - $edge_margin}]]
}
set free 0.0
foreach span $spans {
  lassign $span x0 x1
  set free [expr {$free + $x1 - $x0}]
}

# the south pins in their order along the edge
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend pins [list [$box xMin] [$term getName] [[[lindex [$pin getBoxes] 0] getTechLayer] getName]]
    }
  }
}
set pins [lsort -integer -index 0 $pins]
set count [llength $pins]
if {$count == 0 || $free <= 0} {
  error "South pins: $count pins, $free um of free edge"
}

# spread them over the joint length of the stretches
set step [expr {$count > 1 ? $free / ($count - 1.0) : 0}]
set index 0
foreach entry $pins {
  lassign $entry x name layer
  set along [expr {$index * $step}]
  foreach span $spans {
    lassign $span x0 x1
    if {$along <= $x1 - $x0 + 1e-6} {
      set location [expr {$x0 + $along}]
      break
    }
    set along [expr {$along - ($x1 - $x0)}]
  }
  place_pin -pin_name $name -layer $layer -location [list $location 0] -force_to_die_boundary
  incr index
}
puts [format "South pins: %d pins over %d stretches, %.1f um of edge, %.2f um apart" \
  $count [llength $spans] $free $step]
foreach span $spans {
  puts [format "  %.2f to %.2f um" {*}$span]
}
