../../tb/models/INVx1_ASAP7_75t_R.sv
../../tb/models/AO22x2_ASAP7_75t_R.sv
../../tb/models/ICGx1_ASAP7_75t_R.sv
../../tb/models/fakeram_256x128.sv
../../tb/models/fakeram7_2048x39.sv
../../tb/models/fakeram7_256x32.sv
../../rtl/fgu_pkg.sv
../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
../../rtl/clock_mux.sv
../../rtl/occ.sv
../../rtl/sram_256x128.sv
../../rtl/sram_2048x39.sv
../../rtl/sram_256x32.sv
../../rtl/rx_ingress.sv
../../rtl/demap.sv
../../rtl/aligner.sv
../../rtl/xbuf.sv
../../rtl/ingress.sv
../../rtl/map_store.sv
../../rtl/reader.sv
../../rtl/cfg.sv
../../rtl/core_ctrl.sv
../../rtl/async_fifo.sv
../../rtl/xcross.sv
../../rtl/reply_queue.sv
../../rtl/remap.sv
../../rtl/client_table.sv
../../rtl/egress.sv
../../rtl/fgu.sv
fgu_xprop_tb.sv
