# Scan shift mode of the four-port top

set timing_mode shift
set here $::env(FGU_ROOT)/tests/integration/constraints
source $here/clocks.sdc

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $here/environment.sdc
source $here/shims.sdc
source $here/test.sdc
