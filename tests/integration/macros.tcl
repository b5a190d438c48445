# Block placement

set block [ord::get_db_block]
foreach {name x y orientation} $::env(QUAD_PLACEMENT) {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Check that every signal pin of every block lies on a routing track of its
# layer, M4 across the pin for the west and east edges, M5 for the south
proc track_offset {layer centre direction} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "y"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
  return [expr {($centre - [lindex $origins 0]) % $pitch}]
}

set tech [ord::get_db_tech]
foreach {name x y orientation} $::env(QUAD_PLACEMENT) {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  set pins 0
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        set layer [$box getTechLayer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set offset [track_offset $layer [expr {([$rect yMin] + [$rect yMax]) / 2}] y]
        } else {
          set offset [track_offset $layer [expr {([$rect xMin] + [$rect xMax]) / 2}] x]
        }
        incr pins
        if {$offset != 0} {
          incr off
          puts "Block pins: [$iterm getName] on [$layer getName] lies [expr {$offset / 1000.0}] um off its track"
        }
      }
    }
  }
  puts "Block pins: $name $orientation at ($x, $y): $pins pins, $off off track"
  if {$off} {
    error "pins of $name lie off the routing tracks"
  }
}
