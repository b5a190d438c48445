# Keep cells out of the first rows along the core's south and north edges
#
# The maps stand the core's full height and the banks stand close to the
# south and north core edges, so the lowest and highest pins, and every wire
# that passes under or over a column, meet in the first gcell rows, whose
# horizontal tracks are few. With cells placed in those rows,
# the wires of east-west nets between the bank channels and the reader run
# along the edge too, and global routing left gcell edges one track over
# there. A soft placement blockage of FGU_EDGE_KEEPOUT um along both edges
# keeps most cells out of those rows (the legalizer may still use them), so
# that the pins and the passing wires have them. 0 turns it off.

set keepout [expr {[info exists ::env(FGU_EDGE_KEEPOUT)] ? $::env(FGU_EDGE_KEEPOUT) : 0}]
if {$keepout > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [ord::microns_to_dbu $keepout]
  foreach {y0 y1} [list [$core yMin] [expr {[$core yMin] + $height}] \
                        [expr {[$core yMax] - $height}] [$core yMax]] {
    # Soft: the taps and end caps, placed in those rows after this step,
    # stay legal under it
    set blockage [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] $y1]
    $blockage setSoft
  }
  puts [format "Edge keep-out: %.3f um along the south and north core edges" $keepout]
}
