# Functional mode

set timing_mode func
source constraints/clocks.sdc

# Select the fast clocks at both controllers
set_case_analysis 0 [get_ports test_mode]

# Hold scan_clk low, as the tester does outside shift
set_case_analysis 0 [get_ports scan_clk]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossing.sdc
