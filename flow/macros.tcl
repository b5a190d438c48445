# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Collect the instances of one SRAM in name order
proc memories {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set banks [memories fakeram_256x128 9]
set maps [memories fakeram7_2048x39 2]
set table [memories fakeram7_256x32 1]

set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set map_width [width_of [lindex $maps 0]]

# The SRAM pins all lie on the left edge in R0 (west), and on the right
# edge in MY (east)
set ingress_width $::env(FGU_INGRESS_WIDTH)
set reader_width $::env(FGU_READER_WIDTH)
set bank_gap $::env(FGU_BANK_GAP)
set core_top [ord::dbu_to_microns [$core yMax]]

# Stand the banks single high, side by side from the west, alternately at
# the south and the north core edge, since two banks one above the other
# (168 um) do not fit the core's height. Bank 2k faces east and bank 2k+1
# west, across the gap between them, so each pair's muxes sit in the free
# halves of the two columns. The channels under the south banks and over
# the north ones carry the wires along the edges, which otherwise cross the
# banks on M6 alone and left gcell edges over capacity there. Macros land
# on the 48 nm grid of the M4 tracks, so the north banks are placed on it.
set track 0.048
set south_y [expr {$core_bottom + $::env(FGU_SOUTH_BANK_LIFT)}]
set north_y [expr {floor(($core_top - $bank_height - $::env(FGU_NORTH_BANK_DROP)) / $track + 1e-6) * $track}]
set column_x [expr {$core_left + $ingress_width}]
set bank 0
foreach inst $banks {
  set x [expr {$column_x + $bank * ($bank_width + $bank_gap)}]
  if {$bank % 2 == 0} {
    place_memory $inst $x $south_y MY
  } else {
    place_memory $inst $x $north_y $::env(FGU_NORTH_BANK_ORIENT)
  }
  incr bank
}

# Put the map copies back to back east of the reader channel, flush with the
# bottom of the core. Copy 0 faces the reader, copy 1 faces the crossing.
set banks_east [expr {$column_x + [llength $banks] * $bank_width + ([llength $banks] - 1) * $bank_gap}]
set map_x [expr {$banks_east + $reader_width}]
place_memory [lindex $maps 0] $map_x $core_bottom R0
place_memory [lindex $maps 1] [expr {$map_x + $map_width}] $core_bottom MY

# Put the client table in the remap area at mid-height, facing west, and
# leave the strip along the east edge to the controller and output registers
set table_inst [lindex $table 0]
set core_right [ord::dbu_to_microns [$core xMax]]
set table_x [expr {$core_right - 32.0}]
set table_y [expr {($core_bottom + $core_top - [height_of $table_inst]) / 2.0}]
place_memory $table_inst $table_x $table_y R0

# Report where each SRAM went
foreach inst [concat $banks $maps $table] {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Move the south pins out from under the SRAMs
source $::env(FGU_ROOT)/flow/south_pins.tcl

# Keep the first rows along the south and north edges free of cells
source $::env(FGU_ROOT)/flow/edge_keepout.tcl

# Anchor the clock controllers at their pins
source $::env(FGU_ROOT)/flow/anchors.tcl

# Steer the crossing FIFOs east of the maps during global placement
source $::env(FGU_ROOT)/flow/unit_guides.tcl
