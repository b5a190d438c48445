# At-speed capture mode

set timing_mode capture
source constraints/clocks.sdc

# Select the gated fast clocks and the functional inputs of every register
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low, as the tester does outside shift
set_case_analysis 0 [get_ports scan_clk]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossing.sdc
