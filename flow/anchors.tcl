# Anchors beside the pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]

# Put the instances whose names match the patterns into a region of their own
proc anchor {block name patterns x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no instance for $name"
  }
  puts "Anchors: $count instances in $name"
}

# Keep the port registers in strips along their edges. The shims' budgets
# leave about 600 ps, which a register placed near its logic deep in the
# core can spend on the wire alone.
set strip [ord::microns_to_dbu $::env(FGU_PORT_STRIP)]
anchor $block west_ports {u_ingress.u_rx_ingress.input_*} \
  [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]
anchor $block east_ports {u_egress.u_remap.valid1* u_egress.u_remap.slot1* u_egress.u_remap.tx_blk*} \
  [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]

# Keep each clock controller beside its clock pin at mid-height of its edge,
# just inside the port strip, so that the tree of its domain starts where the
# clock enters the block.
set side [ord::microns_to_dbu 8.0]
anchor $block occ_core_anchor {u_occ_core.*} \
  [expr {[$core xMin] + $strip}] [expr {$core_mid - $side / 2}] \
  [expr {[$core xMin] + $strip + $side}] [expr {$core_mid + $side / 2}]
anchor $block occ_tx_anchor {u_occ_tx.*} \
  [expr {[$core xMax] - $strip - $side}] [expr {$core_mid - $side / 2}] \
  [expr {[$core xMax] - $strip}] [expr {$core_mid + $side / 2}]
