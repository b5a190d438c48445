# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FGU_ROOT)/flow/eco_procs.tcl

set source_db $::env(ECO_SOURCE)/5_route.odb
set source_sdc $::env(ECO_SOURCE)/5_route.sdc
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
foreach input [list $source_db $source_sdc] {
  if {![file readable $input]} {
    error "ECO: input $input is missing"
  }
}
if {[file normalize $::env(ECO_SOURCE)] eq [file normalize $results]} {
  error "ECO: the ECO must write a variant of its own, not $results"
}
file delete -force $results/5_route.odb $results/5_route.sdc $reports/eco.rpt
eco_step "reading $source_db"

# Load both corners and the routed layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_db
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Time every mode at every corner, with the router's layer settings
source $::env(FGU_ROOT)/flow/pre_global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Convert the margins from ns to the library's time unit
set setup_margin [sta::time_sta_ui [expr {$::env(ECO_SETUP_MARGIN) * 1e-9}]]
set hold_margin [sta::time_sta_ui [expr {$::env(ECO_HOLD_MARGIN) * 1e-9}]]
eco_step [format "margins: setup %.1f, hold %.1f %s" $setup_margin $hold_margin [eco_time_unit]]

# Extract the routed wires and report the layout as it stands
eco_extract $reports/eco_before.spef
set before [eco_figures]
set ::timing_summary_stage eco_before
source $::env(FGU_ROOT)/flow/timing_summary.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.rpt

set needed [eco_needs_repair $before $setup_margin $hold_margin]
if {$needed eq ""} {
  eco_step "nothing to fix: every slack is within its margin and no slew or load limit is broken"
  eco_step "copying the routed layout unchanged"
  file copy -force $source_db $results/5_route.odb
  file copy -force $source_sdc $results/5_route.sdc
  eco_table $reports/eco.rpt $before $before {} "none, layout copied unchanged"
  exit
}
eco_step "repair needed: [join $needed {, }]"

# Take out the fillers and record the cells and the nets' pins
remove_fillers
set cells_before [eco_cells $block]
set nets_before [eco_nets $block]

# Open an incremental route around the repairs
global_route -start_incremental

# Repair slew and load, then setup, then hold
eco_step "repair_design"
repair_design
eco_step "repair_timing -setup"
repair_timing -setup -setup_margin $setup_margin
eco_step "repair_timing -hold"
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Mend the endpoints that hold repair gives up on
eco_mend_hold $::env(ECO_HOLD_BUFFER) 3 50

# Buffer the input ports that repair left driving logic directly
eco_buffer_ports [eco_unbuffered_ports $block] $::env(ECO_PORT_BUFFER)

# Legalize only the new, resized and moved cells
set changes [eco_changes $block $cells_before]
set locked [eco_lock_unchanged $block $cells_before $changes]
eco_step "detailed_placement with [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changes [eco_changes $block $cells_before]
eco_check_dont_use $changes $::env(DONT_USE_CELLS)

# Route the changed nets again
set touched [eco_touched_nets $block $nets_before $changes]
eco_step "destroying the wires of [llength $touched] nets"
foreach net $touched {
  eco_destroy_wire $net
}
global_route -end_incremental
set_thread_count $::env(ECO_THREADS)
set violations [eco_detailed_route $reports/eco_route_drc.rpt $::env(ECO_ROUTE_TRIES)]
check_antennas

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the repaired layout
eco_extract $reports/eco_after.spef
set after [eco_figures]
set ::timing_summary_stage eco_after
source $::env(FGU_ROOT)/flow/timing_summary.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_limits.rpt
dict set changes router_violations $violations
eco_table $reports/eco.rpt $before $after $changes "[llength $touched] nets"
if {$violations > 0} {
  error "ECO: the router left $violations violations, see $reports/eco_route_drc.rpt"
}

# Write the repaired layout as the routed database of the ECO variant
write_db $results/5_route.odb
file copy -force $source_sdc $results/5_route.sdc
eco_step "wrote $results/5_route.odb"
