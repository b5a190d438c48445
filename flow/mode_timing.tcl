# Final timing by mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the mode's constraints as after the tree, with the extracted wires
set mode $::env(FGU_TIMING_MODE)
set ::clock_tree_built 1
read_sdc constraints/fgu_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Summarize setup and hold by clock
set ::timing_summary_stage 6_final_$mode
source $::env(FGU_ROOT)/flow/timing_summary.tcl
