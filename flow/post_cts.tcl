# After the clock tree

# Read the constraints again now that the tree exists, so that the port
# budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FGU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
