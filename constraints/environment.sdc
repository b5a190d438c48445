# Drivers, loads and derates

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10 % because their Liberty holds a typical corner only
foreach memory {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}
