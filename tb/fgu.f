rtl/fgu_pkg.sv
rtl/aligner.sv
rtl/async_fifo.sv
rtl/cfg.sv
rtl/client_table.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/core_ctrl.sv
rtl/demap.sv
rtl/egress.sv
rtl/fgu.sv
rtl/ingress.sv
rtl/map_store.sv
rtl/occ.sv
rtl/reader.sv
rtl/remap.sv
rtl/reply_queue.sv
rtl/reset_sync.sv
rtl/rx_ingress.sv
rtl/sram_2048x39.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/sync_2ff.sv
rtl/xbuf.sv
rtl/xcross.sv
tb/models/AO22x2_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/fgu_tb.sv
