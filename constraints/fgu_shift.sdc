# Scan shift mode

set timing_mode shift
source constraints/clocks.sdc

# Select scan_clk at both controllers and the scan inputs of every register
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold each controller's synchronized scan_en high. Two fast clock edges
# after scan_en rises it keeps the pulse counter and the capture gate clear
# for the whole shift, so test_occ_en and test_occ_double reach no register.
set_case_analysis 0 [get_pins u_occ_core.u_scan_en_sync.stable*/QN]
set_case_analysis 0 [get_pins u_occ_tx.u_scan_en_sync.stable*/QN]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
