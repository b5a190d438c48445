# Clocks of the report cases

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_tx -period 1280 [get_ports clk_tx]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_tx}]

create_generated_clock -name occ_core -combinational \
  -source [get_ports clk_core] -master_clock clk_core -divide_by 1 \
  [get_pins u_occ_core.u_select.u_cell/Y]
create_generated_clock -name occ_tx -combinational \
  -source [get_ports clk_tx] -master_clock clk_tx -divide_by 1 \
  [get_pins u_occ_tx.u_select.u_cell/Y]
