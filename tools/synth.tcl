# Synthesis of the top

set top $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS_DIR)
file mkdir $results

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last because the first file sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES)

# Keep every register as written and never store a complement, so that the
# equivalence check and the RTL register checks pair registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top $top {*}$::env(SYNTH_RTL_FILES)

# Read the flow's constraints from the repository root
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $::env(SYNTH_SDC_FILE)

# Write the inner stages beside the netlist as hints for the equivalence
# check; they leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_design_area >> $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/$top.v
