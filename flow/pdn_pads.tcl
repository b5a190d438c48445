# Grid via pads on M7

# Widen M7 at every via from M7 to M8 to 0.16 um. The via rule gives M7 no
# enclosure, so in the stacks from M5 to M8 the M7 metal was as wide as a
# V7 cut, and the deck asks for 11 nm on two opposite sides of each cut
# (V7.M7.EN.1). 0.16 um is the narrowest M7 width above the minimum that
# the width table allows.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[ord::microns_to_dbu 0.16] / 2}]
set pads 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via7_8_* [[$box getBlockVia] getName]]} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      set middle [expr {($x0 + $x1) / 2}]
      odb::dbSBox_create $swire $m7 [expr {$middle - $half}] $y0 [expr {$middle + $half}] $y1 STRIPE
      incr pads
    }
  }
}
puts "Grid pads: $pads M7 pads of 0.16 um at the vias to M8"
if {$pads == 0} {
  error "no via from M7 to M8 found in the grid"
}
