# Drivers, loads and derates

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take the blocks out of the cell derates. Their timing models were written
# with the block's own derates inside, and would be derated twice.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fgu]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fgu]
