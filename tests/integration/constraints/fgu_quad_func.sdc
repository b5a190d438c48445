# Functional mode of the four-port top

set timing_mode func
set here $::env(FGU_ROOT)/tests/integration/constraints
source $here/clocks.sdc

# Select the fast clocks in every block, and keep scan_clk low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]

source $here/environment.sdc
source $here/shims.sdc
source $here/test.sdc
