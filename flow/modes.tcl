# Timing modes

# Time the shift and capture modes beside the functional one, at every
# corner, so that the repairs see all three. The functional constraints
# leave the scan inputs without a hold check, and in shift their budgets
# count from both controllers' clocks, so the chain heads need hold
# buffers that only the shift mode asks for.
set ::clock_tree_built 1
read_sdc -mode func $::env(FGU_SDC_FILE)
set ::timing_scenes $::env(CORNERS)
foreach mode {shift capture} {
  read_sdc -mode $mode $::env(FGU_ROOT)/constraints/fgu_$mode.sdc
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend ::timing_scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_propagated_clock [all_clocks]
puts "Timing modes: scenes $::timing_scenes"
