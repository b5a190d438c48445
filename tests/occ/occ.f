../../tb/models/ICGx1_ASAP7_75t_R.sv
../../tb/models/INVx1_ASAP7_75t_R.sv
../../tb/models/AO22x2_ASAP7_75t_R.sv
../../rtl/sync_2ff.sv
../../rtl/clock_gate.sv
../../rtl/clock_mux.sv
../../rtl/occ.sv
occ_tb.sv
