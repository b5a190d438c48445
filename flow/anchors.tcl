# Controller anchors

# Keep each clock controller beside its clock pin at mid-height of its edge,
# so that the tree of its domain starts where the clock enters the block.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set anchor_width [ord::microns_to_dbu 8.0]
set anchor_height [ord::microns_to_dbu 8.0]

proc anchor {block prefix name x0 x1 y height} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [expr {$y - $height / 2}] $x1 [expr {$y + $height / 2}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$prefix.*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no instance of $prefix to anchor"
  }
  puts "Anchors: $count instances of $prefix in $name"
}

anchor $block u_occ_core occ_core_anchor [$core xMin] [expr {[$core xMin] + $anchor_width}] $core_mid $anchor_height
anchor $block u_occ_tx occ_tx_anchor [expr {[$core xMax] - $anchor_width}] [$core xMax] $core_mid $anchor_height
