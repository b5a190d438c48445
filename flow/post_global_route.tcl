# After global routing

# Route every net again once the repairs are done. Each repair updates only
# the routes of the nets that it touched, with a few passes around the
# congestion, and those updates left one to five gcell edges one track over
# their adjusted capacity in the gcell rows along the south edge, where the
# nets that cross the SRAM columns on M6 crowd (runs records 13, 15 and 16).
# A full route with up to FGU_GRT_FINAL_ITERATIONS rounds against
# congestion spreads them anew, and its guides are the ones that detailed
# routing follows.
set block [ord::get_db_block]
set category_name "Global route"

# Drop the markers of the earlier routes, so that what is left after this
# route is its own
set category [$block findMarkerCategory $category_name]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -congestion_iterations $::env(FGU_GRT_FINAL_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final_route.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# Stop where the route leaves any gcell edge over its adjusted capacity
set category [$block findMarkerCategory $category_name]
set over [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set report [open $::env(REPORTS_DIR)/global_route_overflow.rpt w]
puts $report "gcell edges over capacity after the full route: $over"
close $report
puts "Global-route overflow after the full route: $over gcell edges"
if {$over > 0} {
  # Save the routed database for a look at the congestion
  write_db $::env(RESULTS_DIR)/5_1_grt-overflow.odb
  error "global routing left $over gcell edges over capacity (see congestion_final_route.rpt)"
}

# Summarize setup and hold by clock on the global routes
set ::timing_summary_stage 5_1_grt
source $::env(FGU_ROOT)/flow/timing_summary.tcl
