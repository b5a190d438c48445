# After the final report

# Read the extracted parasitics into each corner by name, as sign-off does
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Summarize setup and hold by clock on the extracted layout
set ::timing_summary_stage 6_final
source $::env(FGU_ROOT)/flow/timing_summary.tcl
