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

# The SRAM pins all lie on the left edge in R0. A mirrored column (MY)
# faces a plain one (R0) across a channel that holds the write and read
# muxes and the hold buffers of all four banks on its sides.
set ingress_width $::env(FGU_INGRESS_WIDTH)
set channel_width 20.0
set reader_width 30.0

# Stack the banks two high, back to back in pairs, from the west. Leave
# three M4 pitches between the two banks of a column: abutted, the lowest
# pin of the upper bank (rd_out[0], 48 nm above its edge) could be reached
# only too close to the M4 obstruction of the lower bank, and the router
# left a spacing fault at each stack. The rows leave 0.17 um to spare.
set stack_gap 0.144
set column_x [expr {$core_left + $ingress_width}]
set column_plan [list \
  MY [expr {$column_x}] \
  R0 [expr {$column_x + $bank_width + $channel_width}] \
  MY [expr {$column_x + 2 * $bank_width + $channel_width}] \
  R0 [expr {$column_x + 3 * $bank_width + 2 * $channel_width}] \
  MY [expr {$column_x + 4 * $bank_width + 2 * $channel_width}]]

set bank 0
foreach {orientation x} $column_plan {
  foreach level {0 1} {
    if {$bank < [llength $banks]} {
      place_memory [lindex $banks $bank] $x [expr {$core_bottom + $level * ($bank_height + $stack_gap)}] $orientation
      incr bank
    }
  }
}

# Put the map copies back to back east of the reader channel, flush with the
# bottom of the core. Copy 0 faces the reader, copy 1 faces the crossing.
set map_x [expr {$column_x + 5 * $bank_width + 2 * $channel_width + $reader_width}]
place_memory [lindex $maps 0] $map_x $core_bottom R0
place_memory [lindex $maps 1] [expr {$map_x + $map_width}] $core_bottom MY

# Put the client table in the remap area at mid-height, facing west, and
# leave the strip along the east edge to the controller and output registers
set table_inst [lindex $table 0]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set table_x [expr {$core_right - 40.0}]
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
