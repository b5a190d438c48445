# After global routing

# Summarize setup and hold by clock on the global routes
set ::timing_summary_stage 5_1_grt
source $::env(FGU_ROOT)/flow/timing_summary.tcl
