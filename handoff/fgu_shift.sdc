# fgu_shift.sdc: written by flow/handoff_sdc.tcl (make handoff) from build/flow/results/asap7/fgu/eco (6_final.odb sha256 d856bbbd48313bd6)
# How it was made: constraints/fgu_shift.sdc (with the files it sources and /opt/signoff/sdc.tcl)
# was read on that layout with the slow (SS) corner's Liberty and extracted parasitics and
# ::clock_tree_built set, all clocks were propagated, and write_sdc wrote the result flat.
# Port budgets therefore name the register whose clock arrival is nearest the mean
# (-reference_pin); times in ps, capacitance in fF. It sources no other file.
# libraries: asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz, fakeram_256x128.lib, fakeram7_2048x39.lib, fakeram7_256x32.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design fgu
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 1000.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 30.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_tx -period 1280.0000 [get_ports {clk_tx}]
set_clock_uncertainty -setup 38.4000 clk_tx
set_clock_uncertainty -hold 8.0000 clk_tx
set_propagated_clock [get_clocks {clk_tx}]
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 300.0000 scan_clk
set_clock_uncertainty -hold 8.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
create_generated_clock -name occ_core -source [get_ports {scan_clk}] -master_clock [get_clocks {scan_clk}] -divide_by 1 -combinational [get_pins {u_occ_core.u_select.u_cell/Y}]
set_clock_uncertainty -setup 300.0000 occ_core
set_clock_uncertainty -hold 8.0000 occ_core
set_propagated_clock [get_clocks {occ_core}]
create_generated_clock -name occ_tx -source [get_ports {scan_clk}] -master_clock [get_clocks {scan_clk}] -divide_by 1 -combinational [get_pins {u_occ_tx.u_select.u_cell/Y}]
set_clock_uncertainty -setup 300.0000 occ_tx
set_clock_uncertainty -hold 8.0000 occ_tx
set_propagated_clock [get_clocks {occ_tx}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rst_core_n}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {rst_tx_n}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[100]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[101]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[102]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[103]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[104]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[105]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[106]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[107]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[108]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[109]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[10]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[110]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[111]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[112]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[113]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[114]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[115]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[116]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[117]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[118]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[119]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[11]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[120]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[121]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[122]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[123]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[124]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[125]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[126]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[127]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[128]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[129]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[12]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[130]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[131]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[13]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[14]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[15]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[16]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[17]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[18]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[19]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[20]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[21]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[22]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[23]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[24]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[25]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[26]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[27]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[28]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[29]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[2]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[30]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[31]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[32]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[33]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[34]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[35]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[36]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[37]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[38]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[39]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[3]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[40]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[41]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[42]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[43]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[44]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[45]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[46]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[47]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[48]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[49]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[4]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[50]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[51]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[52]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[53]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[54]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[55]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[56]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[57]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[58]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[59]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[5]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[60]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[61]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[62]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[63]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[64]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[65]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[66]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[67]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[68]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[69]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[6]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[70]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[71]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[72]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[73]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[74]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[75]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[76]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[77]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[78]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[79]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[7]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[80]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[81]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[82]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[83]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[84]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[85]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[86]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[87]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[88]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[89]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[8]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[90]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[91]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[92]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[93]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[94]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[95]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[96]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[97]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[98]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[99]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_block[9]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[2]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[3]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[4]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[5]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[6]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[7]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[8]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_slot[9]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_valid[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {rx_valid[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[26]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[26]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[27]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[27]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[28]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[28]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[29]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[29]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[30]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[30]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[31]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[31]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[32]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[32]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[32]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[32]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[33]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[33]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[33]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[33]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[34]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[34]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[34]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[34]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[35]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[35]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[35]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[35]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[36]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[36]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[36]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[36]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[37]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[37]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[37]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[37]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[38]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[38]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[38]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[38]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[39]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[39]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[39]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[39]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_occ_double}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_occ_double}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_occ_double}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_occ_double}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[0]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[0]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[1]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[1]}]
set_input_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {test_occ_en[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[1]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[2]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[3]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[4]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[5]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[6]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[7]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[8]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_slot[9]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_valid[0]}]
set_input_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_req_valid[1]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[26]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[26]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[27]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[27]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[28]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[28]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[29]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[29]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[30]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[30]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[31]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[31]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[32]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[32]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[33]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[33]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[34]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[34]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[35]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[35]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[36]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[36]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[37]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[37]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[38]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[38]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[39]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[39]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {occ_core}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_core}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[5].u_fifo.storage[1][21]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -min -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 5000.0000 -clock [get_clocks {occ_tx}] -max -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[0]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[100]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[101]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[102]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[103]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[104]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[105]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[106]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[107]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[108]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[109]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[10]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[110]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[111]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[112]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[113]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[114]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[115]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[116]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[117]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[118]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[119]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[11]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[120]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[121]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[122]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[123]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[124]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[125]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[126]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[127]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[128]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[129]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[12]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[130]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[131]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[13]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[14]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[15]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[16]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[17]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[18]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[19]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[1]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[20]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[21]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[22]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[23]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[24]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[25]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[26]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[27]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[28]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[29]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[2]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[30]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[31]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[32]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[33]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[34]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[35]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[36]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[37]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[38]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[39]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[3]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[40]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[41]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[42]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[43]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[44]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[45]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[46]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[47]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[48]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[49]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[4]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[50]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[51]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[52]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[53]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[54]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[55]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[56]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[57]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[58]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[59]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[5]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[60]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[61]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[62]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[63]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[64]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[65]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[66]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[67]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[68]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[69]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[6]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[70]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[71]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[72]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[73]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[74]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[75]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[76]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[77]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[78]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[79]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[7]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[80]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[81]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[82]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[83]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[84]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[85]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[86]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[87]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[88]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[89]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[8]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[90]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[91]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[92]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[93]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[94]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[95]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[96]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[97]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[98]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[99]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk[9]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk_valid[0]}]
set_output_delay 0.0000 -clock [get_clocks {occ_tx}] -add_delay -reference_pin [get_pins {u_egress.u_xcross.g_path[7].u_fifo.head_data[21]$_DFFE_PP_/CLK}] [get_ports {tx_blk_valid[1]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_tx_n}]\
           [get_ports {rx_block[0]}]\
           [get_ports {rx_block[100]}]\
           [get_ports {rx_block[101]}]\
           [get_ports {rx_block[102]}]\
           [get_ports {rx_block[103]}]\
           [get_ports {rx_block[104]}]\
           [get_ports {rx_block[105]}]\
           [get_ports {rx_block[106]}]\
           [get_ports {rx_block[107]}]\
           [get_ports {rx_block[108]}]\
           [get_ports {rx_block[109]}]\
           [get_ports {rx_block[10]}]\
           [get_ports {rx_block[110]}]\
           [get_ports {rx_block[111]}]\
           [get_ports {rx_block[112]}]\
           [get_ports {rx_block[113]}]\
           [get_ports {rx_block[114]}]\
           [get_ports {rx_block[115]}]\
           [get_ports {rx_block[116]}]\
           [get_ports {rx_block[117]}]\
           [get_ports {rx_block[118]}]\
           [get_ports {rx_block[119]}]\
           [get_ports {rx_block[11]}]\
           [get_ports {rx_block[120]}]\
           [get_ports {rx_block[121]}]\
           [get_ports {rx_block[122]}]\
           [get_ports {rx_block[123]}]\
           [get_ports {rx_block[124]}]\
           [get_ports {rx_block[125]}]\
           [get_ports {rx_block[126]}]\
           [get_ports {rx_block[127]}]\
           [get_ports {rx_block[128]}]\
           [get_ports {rx_block[129]}]\
           [get_ports {rx_block[12]}]\
           [get_ports {rx_block[130]}]\
           [get_ports {rx_block[131]}]\
           [get_ports {rx_block[13]}]\
           [get_ports {rx_block[14]}]\
           [get_ports {rx_block[15]}]\
           [get_ports {rx_block[16]}]\
           [get_ports {rx_block[17]}]\
           [get_ports {rx_block[18]}]\
           [get_ports {rx_block[19]}]\
           [get_ports {rx_block[1]}]\
           [get_ports {rx_block[20]}]\
           [get_ports {rx_block[21]}]\
           [get_ports {rx_block[22]}]\
           [get_ports {rx_block[23]}]\
           [get_ports {rx_block[24]}]\
           [get_ports {rx_block[25]}]\
           [get_ports {rx_block[26]}]\
           [get_ports {rx_block[27]}]\
           [get_ports {rx_block[28]}]\
           [get_ports {rx_block[29]}]\
           [get_ports {rx_block[2]}]\
           [get_ports {rx_block[30]}]\
           [get_ports {rx_block[31]}]\
           [get_ports {rx_block[32]}]\
           [get_ports {rx_block[33]}]\
           [get_ports {rx_block[34]}]\
           [get_ports {rx_block[35]}]\
           [get_ports {rx_block[36]}]\
           [get_ports {rx_block[37]}]\
           [get_ports {rx_block[38]}]\
           [get_ports {rx_block[39]}]\
           [get_ports {rx_block[3]}]\
           [get_ports {rx_block[40]}]\
           [get_ports {rx_block[41]}]\
           [get_ports {rx_block[42]}]\
           [get_ports {rx_block[43]}]\
           [get_ports {rx_block[44]}]\
           [get_ports {rx_block[45]}]\
           [get_ports {rx_block[46]}]\
           [get_ports {rx_block[47]}]\
           [get_ports {rx_block[48]}]\
           [get_ports {rx_block[49]}]\
           [get_ports {rx_block[4]}]\
           [get_ports {rx_block[50]}]\
           [get_ports {rx_block[51]}]\
           [get_ports {rx_block[52]}]\
           [get_ports {rx_block[53]}]\
           [get_ports {rx_block[54]}]\
           [get_ports {rx_block[55]}]\
           [get_ports {rx_block[56]}]\
           [get_ports {rx_block[57]}]\
           [get_ports {rx_block[58]}]\
           [get_ports {rx_block[59]}]\
           [get_ports {rx_block[5]}]\
           [get_ports {rx_block[60]}]\
           [get_ports {rx_block[61]}]\
           [get_ports {rx_block[62]}]\
           [get_ports {rx_block[63]}]\
           [get_ports {rx_block[64]}]\
           [get_ports {rx_block[65]}]\
           [get_ports {rx_block[66]}]\
           [get_ports {rx_block[67]}]\
           [get_ports {rx_block[68]}]\
           [get_ports {rx_block[69]}]\
           [get_ports {rx_block[6]}]\
           [get_ports {rx_block[70]}]\
           [get_ports {rx_block[71]}]\
           [get_ports {rx_block[72]}]\
           [get_ports {rx_block[73]}]\
           [get_ports {rx_block[74]}]\
           [get_ports {rx_block[75]}]\
           [get_ports {rx_block[76]}]\
           [get_ports {rx_block[77]}]\
           [get_ports {rx_block[78]}]\
           [get_ports {rx_block[79]}]\
           [get_ports {rx_block[7]}]\
           [get_ports {rx_block[80]}]\
           [get_ports {rx_block[81]}]\
           [get_ports {rx_block[82]}]\
           [get_ports {rx_block[83]}]\
           [get_ports {rx_block[84]}]\
           [get_ports {rx_block[85]}]\
           [get_ports {rx_block[86]}]\
           [get_ports {rx_block[87]}]\
           [get_ports {rx_block[88]}]\
           [get_ports {rx_block[89]}]\
           [get_ports {rx_block[8]}]\
           [get_ports {rx_block[90]}]\
           [get_ports {rx_block[91]}]\
           [get_ports {rx_block[92]}]\
           [get_ports {rx_block[93]}]\
           [get_ports {rx_block[94]}]\
           [get_ports {rx_block[95]}]\
           [get_ports {rx_block[96]}]\
           [get_ports {rx_block[97]}]\
           [get_ports {rx_block[98]}]\
           [get_ports {rx_block[99]}]\
           [get_ports {rx_block[9]}]\
           [get_ports {rx_slot[0]}]\
           [get_ports {rx_slot[1]}]\
           [get_ports {rx_slot[2]}]\
           [get_ports {rx_slot[3]}]\
           [get_ports {rx_slot[4]}]\
           [get_ports {rx_slot[5]}]\
           [get_ports {rx_slot[6]}]\
           [get_ports {rx_slot[7]}]\
           [get_ports {rx_slot[8]}]\
           [get_ports {rx_slot[9]}]\
           [get_ports {rx_valid[0]}]\
           [get_ports {rx_valid[1]}]\
           [get_ports {tx_req_slot[0]}]\
           [get_ports {tx_req_slot[1]}]\
           [get_ports {tx_req_slot[2]}]\
           [get_ports {tx_req_slot[3]}]\
           [get_ports {tx_req_slot[4]}]\
           [get_ports {tx_req_slot[5]}]\
           [get_ports {tx_req_slot[6]}]\
           [get_ports {tx_req_slot[7]}]\
           [get_ports {tx_req_slot[8]}]\
           [get_ports {tx_req_slot[9]}]\
           [get_ports {tx_req_valid[0]}]\
           [get_ports {tx_req_valid[1]}]] 1000.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {tx_blk[0]}]\
           [get_ports {tx_blk[100]}]\
           [get_ports {tx_blk[101]}]\
           [get_ports {tx_blk[102]}]\
           [get_ports {tx_blk[103]}]\
           [get_ports {tx_blk[104]}]\
           [get_ports {tx_blk[105]}]\
           [get_ports {tx_blk[106]}]\
           [get_ports {tx_blk[107]}]\
           [get_ports {tx_blk[108]}]\
           [get_ports {tx_blk[109]}]\
           [get_ports {tx_blk[10]}]\
           [get_ports {tx_blk[110]}]\
           [get_ports {tx_blk[111]}]\
           [get_ports {tx_blk[112]}]\
           [get_ports {tx_blk[113]}]\
           [get_ports {tx_blk[114]}]\
           [get_ports {tx_blk[115]}]\
           [get_ports {tx_blk[116]}]\
           [get_ports {tx_blk[117]}]\
           [get_ports {tx_blk[118]}]\
           [get_ports {tx_blk[119]}]\
           [get_ports {tx_blk[11]}]\
           [get_ports {tx_blk[120]}]\
           [get_ports {tx_blk[121]}]\
           [get_ports {tx_blk[122]}]\
           [get_ports {tx_blk[123]}]\
           [get_ports {tx_blk[124]}]\
           [get_ports {tx_blk[125]}]\
           [get_ports {tx_blk[126]}]\
           [get_ports {tx_blk[127]}]\
           [get_ports {tx_blk[128]}]\
           [get_ports {tx_blk[129]}]\
           [get_ports {tx_blk[12]}]\
           [get_ports {tx_blk[130]}]\
           [get_ports {tx_blk[131]}]\
           [get_ports {tx_blk[13]}]\
           [get_ports {tx_blk[14]}]\
           [get_ports {tx_blk[15]}]\
           [get_ports {tx_blk[16]}]\
           [get_ports {tx_blk[17]}]\
           [get_ports {tx_blk[18]}]\
           [get_ports {tx_blk[19]}]\
           [get_ports {tx_blk[1]}]\
           [get_ports {tx_blk[20]}]\
           [get_ports {tx_blk[21]}]\
           [get_ports {tx_blk[22]}]\
           [get_ports {tx_blk[23]}]\
           [get_ports {tx_blk[24]}]\
           [get_ports {tx_blk[25]}]\
           [get_ports {tx_blk[26]}]\
           [get_ports {tx_blk[27]}]\
           [get_ports {tx_blk[28]}]\
           [get_ports {tx_blk[29]}]\
           [get_ports {tx_blk[2]}]\
           [get_ports {tx_blk[30]}]\
           [get_ports {tx_blk[31]}]\
           [get_ports {tx_blk[32]}]\
           [get_ports {tx_blk[33]}]\
           [get_ports {tx_blk[34]}]\
           [get_ports {tx_blk[35]}]\
           [get_ports {tx_blk[36]}]\
           [get_ports {tx_blk[37]}]\
           [get_ports {tx_blk[38]}]\
           [get_ports {tx_blk[39]}]\
           [get_ports {tx_blk[3]}]\
           [get_ports {tx_blk[40]}]\
           [get_ports {tx_blk[41]}]\
           [get_ports {tx_blk[42]}]\
           [get_ports {tx_blk[43]}]\
           [get_ports {tx_blk[44]}]\
           [get_ports {tx_blk[45]}]\
           [get_ports {tx_blk[46]}]\
           [get_ports {tx_blk[47]}]\
           [get_ports {tx_blk[48]}]\
           [get_ports {tx_blk[49]}]\
           [get_ports {tx_blk[4]}]\
           [get_ports {tx_blk[50]}]\
           [get_ports {tx_blk[51]}]\
           [get_ports {tx_blk[52]}]\
           [get_ports {tx_blk[53]}]\
           [get_ports {tx_blk[54]}]\
           [get_ports {tx_blk[55]}]\
           [get_ports {tx_blk[56]}]\
           [get_ports {tx_blk[57]}]\
           [get_ports {tx_blk[58]}]\
           [get_ports {tx_blk[59]}]\
           [get_ports {tx_blk[5]}]\
           [get_ports {tx_blk[60]}]\
           [get_ports {tx_blk[61]}]\
           [get_ports {tx_blk[62]}]\
           [get_ports {tx_blk[63]}]\
           [get_ports {tx_blk[64]}]\
           [get_ports {tx_blk[65]}]\
           [get_ports {tx_blk[66]}]\
           [get_ports {tx_blk[67]}]\
           [get_ports {tx_blk[68]}]\
           [get_ports {tx_blk[69]}]\
           [get_ports {tx_blk[6]}]\
           [get_ports {tx_blk[70]}]\
           [get_ports {tx_blk[71]}]\
           [get_ports {tx_blk[72]}]\
           [get_ports {tx_blk[73]}]\
           [get_ports {tx_blk[74]}]\
           [get_ports {tx_blk[75]}]\
           [get_ports {tx_blk[76]}]\
           [get_ports {tx_blk[77]}]\
           [get_ports {tx_blk[78]}]\
           [get_ports {tx_blk[79]}]\
           [get_ports {tx_blk[7]}]\
           [get_ports {tx_blk[80]}]\
           [get_ports {tx_blk[81]}]\
           [get_ports {tx_blk[82]}]\
           [get_ports {tx_blk[83]}]\
           [get_ports {tx_blk[84]}]\
           [get_ports {tx_blk[85]}]\
           [get_ports {tx_blk[86]}]\
           [get_ports {tx_blk[87]}]\
           [get_ports {tx_blk[88]}]\
           [get_ports {tx_blk[89]}]\
           [get_ports {tx_blk[8]}]\
           [get_ports {tx_blk[90]}]\
           [get_ports {tx_blk[91]}]\
           [get_ports {tx_blk[92]}]\
           [get_ports {tx_blk[93]}]\
           [get_ports {tx_blk[94]}]\
           [get_ports {tx_blk[95]}]\
           [get_ports {tx_blk[96]}]\
           [get_ports {tx_blk[97]}]\
           [get_ports {tx_blk[98]}]\
           [get_ports {tx_blk[99]}]\
           [get_ports {tx_blk[9]}]\
           [get_ports {tx_blk_valid[0]}]\
           [get_ports {tx_blk_valid[1]}]] 1000.0000
set_false_path -hold\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_tx_n}]\
           [get_ports {rx_block[0]}]\
           [get_ports {rx_block[100]}]\
           [get_ports {rx_block[101]}]\
           [get_ports {rx_block[102]}]\
           [get_ports {rx_block[103]}]\
           [get_ports {rx_block[104]}]\
           [get_ports {rx_block[105]}]\
           [get_ports {rx_block[106]}]\
           [get_ports {rx_block[107]}]\
           [get_ports {rx_block[108]}]\
           [get_ports {rx_block[109]}]\
           [get_ports {rx_block[10]}]\
           [get_ports {rx_block[110]}]\
           [get_ports {rx_block[111]}]\
           [get_ports {rx_block[112]}]\
           [get_ports {rx_block[113]}]\
           [get_ports {rx_block[114]}]\
           [get_ports {rx_block[115]}]\
           [get_ports {rx_block[116]}]\
           [get_ports {rx_block[117]}]\
           [get_ports {rx_block[118]}]\
           [get_ports {rx_block[119]}]\
           [get_ports {rx_block[11]}]\
           [get_ports {rx_block[120]}]\
           [get_ports {rx_block[121]}]\
           [get_ports {rx_block[122]}]\
           [get_ports {rx_block[123]}]\
           [get_ports {rx_block[124]}]\
           [get_ports {rx_block[125]}]\
           [get_ports {rx_block[126]}]\
           [get_ports {rx_block[127]}]\
           [get_ports {rx_block[128]}]\
           [get_ports {rx_block[129]}]\
           [get_ports {rx_block[12]}]\
           [get_ports {rx_block[130]}]\
           [get_ports {rx_block[131]}]\
           [get_ports {rx_block[13]}]\
           [get_ports {rx_block[14]}]\
           [get_ports {rx_block[15]}]\
           [get_ports {rx_block[16]}]\
           [get_ports {rx_block[17]}]\
           [get_ports {rx_block[18]}]\
           [get_ports {rx_block[19]}]\
           [get_ports {rx_block[1]}]\
           [get_ports {rx_block[20]}]\
           [get_ports {rx_block[21]}]\
           [get_ports {rx_block[22]}]\
           [get_ports {rx_block[23]}]\
           [get_ports {rx_block[24]}]\
           [get_ports {rx_block[25]}]\
           [get_ports {rx_block[26]}]\
           [get_ports {rx_block[27]}]\
           [get_ports {rx_block[28]}]\
           [get_ports {rx_block[29]}]\
           [get_ports {rx_block[2]}]\
           [get_ports {rx_block[30]}]\
           [get_ports {rx_block[31]}]\
           [get_ports {rx_block[32]}]\
           [get_ports {rx_block[33]}]\
           [get_ports {rx_block[34]}]\
           [get_ports {rx_block[35]}]\
           [get_ports {rx_block[36]}]\
           [get_ports {rx_block[37]}]\
           [get_ports {rx_block[38]}]\
           [get_ports {rx_block[39]}]\
           [get_ports {rx_block[3]}]\
           [get_ports {rx_block[40]}]\
           [get_ports {rx_block[41]}]\
           [get_ports {rx_block[42]}]\
           [get_ports {rx_block[43]}]\
           [get_ports {rx_block[44]}]\
           [get_ports {rx_block[45]}]\
           [get_ports {rx_block[46]}]\
           [get_ports {rx_block[47]}]\
           [get_ports {rx_block[48]}]\
           [get_ports {rx_block[49]}]\
           [get_ports {rx_block[4]}]\
           [get_ports {rx_block[50]}]\
           [get_ports {rx_block[51]}]\
           [get_ports {rx_block[52]}]\
           [get_ports {rx_block[53]}]\
           [get_ports {rx_block[54]}]\
           [get_ports {rx_block[55]}]\
           [get_ports {rx_block[56]}]\
           [get_ports {rx_block[57]}]\
           [get_ports {rx_block[58]}]\
           [get_ports {rx_block[59]}]\
           [get_ports {rx_block[5]}]\
           [get_ports {rx_block[60]}]\
           [get_ports {rx_block[61]}]\
           [get_ports {rx_block[62]}]\
           [get_ports {rx_block[63]}]\
           [get_ports {rx_block[64]}]\
           [get_ports {rx_block[65]}]\
           [get_ports {rx_block[66]}]\
           [get_ports {rx_block[67]}]\
           [get_ports {rx_block[68]}]\
           [get_ports {rx_block[69]}]\
           [get_ports {rx_block[6]}]\
           [get_ports {rx_block[70]}]\
           [get_ports {rx_block[71]}]\
           [get_ports {rx_block[72]}]\
           [get_ports {rx_block[73]}]\
           [get_ports {rx_block[74]}]\
           [get_ports {rx_block[75]}]\
           [get_ports {rx_block[76]}]\
           [get_ports {rx_block[77]}]\
           [get_ports {rx_block[78]}]\
           [get_ports {rx_block[79]}]\
           [get_ports {rx_block[7]}]\
           [get_ports {rx_block[80]}]\
           [get_ports {rx_block[81]}]\
           [get_ports {rx_block[82]}]\
           [get_ports {rx_block[83]}]\
           [get_ports {rx_block[84]}]\
           [get_ports {rx_block[85]}]\
           [get_ports {rx_block[86]}]\
           [get_ports {rx_block[87]}]\
           [get_ports {rx_block[88]}]\
           [get_ports {rx_block[89]}]\
           [get_ports {rx_block[8]}]\
           [get_ports {rx_block[90]}]\
           [get_ports {rx_block[91]}]\
           [get_ports {rx_block[92]}]\
           [get_ports {rx_block[93]}]\
           [get_ports {rx_block[94]}]\
           [get_ports {rx_block[95]}]\
           [get_ports {rx_block[96]}]\
           [get_ports {rx_block[97]}]\
           [get_ports {rx_block[98]}]\
           [get_ports {rx_block[99]}]\
           [get_ports {rx_block[9]}]\
           [get_ports {rx_slot[0]}]\
           [get_ports {rx_slot[1]}]\
           [get_ports {rx_slot[2]}]\
           [get_ports {rx_slot[3]}]\
           [get_ports {rx_slot[4]}]\
           [get_ports {rx_slot[5]}]\
           [get_ports {rx_slot[6]}]\
           [get_ports {rx_slot[7]}]\
           [get_ports {rx_slot[8]}]\
           [get_ports {rx_slot[9]}]\
           [get_ports {rx_valid[0]}]\
           [get_ports {rx_valid[1]}]\
           [get_ports {tx_req_slot[0]}]\
           [get_ports {tx_req_slot[1]}]\
           [get_ports {tx_req_slot[2]}]\
           [get_ports {tx_req_slot[3]}]\
           [get_ports {tx_req_slot[4]}]\
           [get_ports {tx_req_slot[5]}]\
           [get_ports {tx_req_slot[6]}]\
           [get_ports {tx_req_slot[7]}]\
           [get_ports {tx_req_slot[8]}]\
           [get_ports {tx_req_slot[9]}]\
           [get_ports {tx_req_valid[0]}]\
           [get_ports {tx_req_valid[1]}]]
set_false_path -hold\
    -to [list [get_ports {tx_blk[0]}]\
           [get_ports {tx_blk[100]}]\
           [get_ports {tx_blk[101]}]\
           [get_ports {tx_blk[102]}]\
           [get_ports {tx_blk[103]}]\
           [get_ports {tx_blk[104]}]\
           [get_ports {tx_blk[105]}]\
           [get_ports {tx_blk[106]}]\
           [get_ports {tx_blk[107]}]\
           [get_ports {tx_blk[108]}]\
           [get_ports {tx_blk[109]}]\
           [get_ports {tx_blk[10]}]\
           [get_ports {tx_blk[110]}]\
           [get_ports {tx_blk[111]}]\
           [get_ports {tx_blk[112]}]\
           [get_ports {tx_blk[113]}]\
           [get_ports {tx_blk[114]}]\
           [get_ports {tx_blk[115]}]\
           [get_ports {tx_blk[116]}]\
           [get_ports {tx_blk[117]}]\
           [get_ports {tx_blk[118]}]\
           [get_ports {tx_blk[119]}]\
           [get_ports {tx_blk[11]}]\
           [get_ports {tx_blk[120]}]\
           [get_ports {tx_blk[121]}]\
           [get_ports {tx_blk[122]}]\
           [get_ports {tx_blk[123]}]\
           [get_ports {tx_blk[124]}]\
           [get_ports {tx_blk[125]}]\
           [get_ports {tx_blk[126]}]\
           [get_ports {tx_blk[127]}]\
           [get_ports {tx_blk[128]}]\
           [get_ports {tx_blk[129]}]\
           [get_ports {tx_blk[12]}]\
           [get_ports {tx_blk[130]}]\
           [get_ports {tx_blk[131]}]\
           [get_ports {tx_blk[13]}]\
           [get_ports {tx_blk[14]}]\
           [get_ports {tx_blk[15]}]\
           [get_ports {tx_blk[16]}]\
           [get_ports {tx_blk[17]}]\
           [get_ports {tx_blk[18]}]\
           [get_ports {tx_blk[19]}]\
           [get_ports {tx_blk[1]}]\
           [get_ports {tx_blk[20]}]\
           [get_ports {tx_blk[21]}]\
           [get_ports {tx_blk[22]}]\
           [get_ports {tx_blk[23]}]\
           [get_ports {tx_blk[24]}]\
           [get_ports {tx_blk[25]}]\
           [get_ports {tx_blk[26]}]\
           [get_ports {tx_blk[27]}]\
           [get_ports {tx_blk[28]}]\
           [get_ports {tx_blk[29]}]\
           [get_ports {tx_blk[2]}]\
           [get_ports {tx_blk[30]}]\
           [get_ports {tx_blk[31]}]\
           [get_ports {tx_blk[32]}]\
           [get_ports {tx_blk[33]}]\
           [get_ports {tx_blk[34]}]\
           [get_ports {tx_blk[35]}]\
           [get_ports {tx_blk[36]}]\
           [get_ports {tx_blk[37]}]\
           [get_ports {tx_blk[38]}]\
           [get_ports {tx_blk[39]}]\
           [get_ports {tx_blk[3]}]\
           [get_ports {tx_blk[40]}]\
           [get_ports {tx_blk[41]}]\
           [get_ports {tx_blk[42]}]\
           [get_ports {tx_blk[43]}]\
           [get_ports {tx_blk[44]}]\
           [get_ports {tx_blk[45]}]\
           [get_ports {tx_blk[46]}]\
           [get_ports {tx_blk[47]}]\
           [get_ports {tx_blk[48]}]\
           [get_ports {tx_blk[49]}]\
           [get_ports {tx_blk[4]}]\
           [get_ports {tx_blk[50]}]\
           [get_ports {tx_blk[51]}]\
           [get_ports {tx_blk[52]}]\
           [get_ports {tx_blk[53]}]\
           [get_ports {tx_blk[54]}]\
           [get_ports {tx_blk[55]}]\
           [get_ports {tx_blk[56]}]\
           [get_ports {tx_blk[57]}]\
           [get_ports {tx_blk[58]}]\
           [get_ports {tx_blk[59]}]\
           [get_ports {tx_blk[5]}]\
           [get_ports {tx_blk[60]}]\
           [get_ports {tx_blk[61]}]\
           [get_ports {tx_blk[62]}]\
           [get_ports {tx_blk[63]}]\
           [get_ports {tx_blk[64]}]\
           [get_ports {tx_blk[65]}]\
           [get_ports {tx_blk[66]}]\
           [get_ports {tx_blk[67]}]\
           [get_ports {tx_blk[68]}]\
           [get_ports {tx_blk[69]}]\
           [get_ports {tx_blk[6]}]\
           [get_ports {tx_blk[70]}]\
           [get_ports {tx_blk[71]}]\
           [get_ports {tx_blk[72]}]\
           [get_ports {tx_blk[73]}]\
           [get_ports {tx_blk[74]}]\
           [get_ports {tx_blk[75]}]\
           [get_ports {tx_blk[76]}]\
           [get_ports {tx_blk[77]}]\
           [get_ports {tx_blk[78]}]\
           [get_ports {tx_blk[79]}]\
           [get_ports {tx_blk[7]}]\
           [get_ports {tx_blk[80]}]\
           [get_ports {tx_blk[81]}]\
           [get_ports {tx_blk[82]}]\
           [get_ports {tx_blk[83]}]\
           [get_ports {tx_blk[84]}]\
           [get_ports {tx_blk[85]}]\
           [get_ports {tx_blk[86]}]\
           [get_ports {tx_blk[87]}]\
           [get_ports {tx_blk[88]}]\
           [get_ports {tx_blk[89]}]\
           [get_ports {tx_blk[8]}]\
           [get_ports {tx_blk[90]}]\
           [get_ports {tx_blk[91]}]\
           [get_ports {tx_blk[92]}]\
           [get_ports {tx_blk[93]}]\
           [get_ports {tx_blk[94]}]\
           [get_ports {tx_blk[95]}]\
           [get_ports {tx_blk[96]}]\
           [get_ports {tx_blk[97]}]\
           [get_ports {tx_blk[98]}]\
           [get_ports {tx_blk[99]}]\
           [get_ports {tx_blk[9]}]\
           [get_ports {tx_blk_valid[0]}]\
           [get_ports {tx_blk_valid[1]}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {clk_core}]
set_load -pin_load 5.0000 [get_ports {clk_tx}]
set_load -pin_load 5.0000 [get_ports {rst_core_n}]
set_load -pin_load 5.0000 [get_ports {rst_tx_n}]
set_load -pin_load 5.0000 [get_ports {scan_clk}]
set_load -pin_load 5.0000 [get_ports {scan_en}]
set_load -pin_load 5.0000 [get_ports {test_mode}]
set_load -pin_load 5.0000 [get_ports {test_occ_double}]
set_load -pin_load 5.0000 [get_ports {rx_block[131]}]
set_load -pin_load 5.0000 [get_ports {rx_block[130]}]
set_load -pin_load 5.0000 [get_ports {rx_block[129]}]
set_load -pin_load 5.0000 [get_ports {rx_block[128]}]
set_load -pin_load 5.0000 [get_ports {rx_block[127]}]
set_load -pin_load 5.0000 [get_ports {rx_block[126]}]
set_load -pin_load 5.0000 [get_ports {rx_block[125]}]
set_load -pin_load 5.0000 [get_ports {rx_block[124]}]
set_load -pin_load 5.0000 [get_ports {rx_block[123]}]
set_load -pin_load 5.0000 [get_ports {rx_block[122]}]
set_load -pin_load 5.0000 [get_ports {rx_block[121]}]
set_load -pin_load 5.0000 [get_ports {rx_block[120]}]
set_load -pin_load 5.0000 [get_ports {rx_block[119]}]
set_load -pin_load 5.0000 [get_ports {rx_block[118]}]
set_load -pin_load 5.0000 [get_ports {rx_block[117]}]
set_load -pin_load 5.0000 [get_ports {rx_block[116]}]
set_load -pin_load 5.0000 [get_ports {rx_block[115]}]
set_load -pin_load 5.0000 [get_ports {rx_block[114]}]
set_load -pin_load 5.0000 [get_ports {rx_block[113]}]
set_load -pin_load 5.0000 [get_ports {rx_block[112]}]
set_load -pin_load 5.0000 [get_ports {rx_block[111]}]
set_load -pin_load 5.0000 [get_ports {rx_block[110]}]
set_load -pin_load 5.0000 [get_ports {rx_block[109]}]
set_load -pin_load 5.0000 [get_ports {rx_block[108]}]
set_load -pin_load 5.0000 [get_ports {rx_block[107]}]
set_load -pin_load 5.0000 [get_ports {rx_block[106]}]
set_load -pin_load 5.0000 [get_ports {rx_block[105]}]
set_load -pin_load 5.0000 [get_ports {rx_block[104]}]
set_load -pin_load 5.0000 [get_ports {rx_block[103]}]
set_load -pin_load 5.0000 [get_ports {rx_block[102]}]
set_load -pin_load 5.0000 [get_ports {rx_block[101]}]
set_load -pin_load 5.0000 [get_ports {rx_block[100]}]
set_load -pin_load 5.0000 [get_ports {rx_block[99]}]
set_load -pin_load 5.0000 [get_ports {rx_block[98]}]
set_load -pin_load 5.0000 [get_ports {rx_block[97]}]
set_load -pin_load 5.0000 [get_ports {rx_block[96]}]
set_load -pin_load 5.0000 [get_ports {rx_block[95]}]
set_load -pin_load 5.0000 [get_ports {rx_block[94]}]
set_load -pin_load 5.0000 [get_ports {rx_block[93]}]
set_load -pin_load 5.0000 [get_ports {rx_block[92]}]
set_load -pin_load 5.0000 [get_ports {rx_block[91]}]
set_load -pin_load 5.0000 [get_ports {rx_block[90]}]
set_load -pin_load 5.0000 [get_ports {rx_block[89]}]
set_load -pin_load 5.0000 [get_ports {rx_block[88]}]
set_load -pin_load 5.0000 [get_ports {rx_block[87]}]
set_load -pin_load 5.0000 [get_ports {rx_block[86]}]
set_load -pin_load 5.0000 [get_ports {rx_block[85]}]
set_load -pin_load 5.0000 [get_ports {rx_block[84]}]
set_load -pin_load 5.0000 [get_ports {rx_block[83]}]
set_load -pin_load 5.0000 [get_ports {rx_block[82]}]
set_load -pin_load 5.0000 [get_ports {rx_block[81]}]
set_load -pin_load 5.0000 [get_ports {rx_block[80]}]
set_load -pin_load 5.0000 [get_ports {rx_block[79]}]
set_load -pin_load 5.0000 [get_ports {rx_block[78]}]
set_load -pin_load 5.0000 [get_ports {rx_block[77]}]
set_load -pin_load 5.0000 [get_ports {rx_block[76]}]
set_load -pin_load 5.0000 [get_ports {rx_block[75]}]
set_load -pin_load 5.0000 [get_ports {rx_block[74]}]
set_load -pin_load 5.0000 [get_ports {rx_block[73]}]
set_load -pin_load 5.0000 [get_ports {rx_block[72]}]
set_load -pin_load 5.0000 [get_ports {rx_block[71]}]
set_load -pin_load 5.0000 [get_ports {rx_block[70]}]
set_load -pin_load 5.0000 [get_ports {rx_block[69]}]
set_load -pin_load 5.0000 [get_ports {rx_block[68]}]
set_load -pin_load 5.0000 [get_ports {rx_block[67]}]
set_load -pin_load 5.0000 [get_ports {rx_block[66]}]
set_load -pin_load 5.0000 [get_ports {rx_block[65]}]
set_load -pin_load 5.0000 [get_ports {rx_block[64]}]
set_load -pin_load 5.0000 [get_ports {rx_block[63]}]
set_load -pin_load 5.0000 [get_ports {rx_block[62]}]
set_load -pin_load 5.0000 [get_ports {rx_block[61]}]
set_load -pin_load 5.0000 [get_ports {rx_block[60]}]
set_load -pin_load 5.0000 [get_ports {rx_block[59]}]
set_load -pin_load 5.0000 [get_ports {rx_block[58]}]
set_load -pin_load 5.0000 [get_ports {rx_block[57]}]
set_load -pin_load 5.0000 [get_ports {rx_block[56]}]
set_load -pin_load 5.0000 [get_ports {rx_block[55]}]
set_load -pin_load 5.0000 [get_ports {rx_block[54]}]
set_load -pin_load 5.0000 [get_ports {rx_block[53]}]
set_load -pin_load 5.0000 [get_ports {rx_block[52]}]
set_load -pin_load 5.0000 [get_ports {rx_block[51]}]
set_load -pin_load 5.0000 [get_ports {rx_block[50]}]
set_load -pin_load 5.0000 [get_ports {rx_block[49]}]
set_load -pin_load 5.0000 [get_ports {rx_block[48]}]
set_load -pin_load 5.0000 [get_ports {rx_block[47]}]
set_load -pin_load 5.0000 [get_ports {rx_block[46]}]
set_load -pin_load 5.0000 [get_ports {rx_block[45]}]
set_load -pin_load 5.0000 [get_ports {rx_block[44]}]
set_load -pin_load 5.0000 [get_ports {rx_block[43]}]
set_load -pin_load 5.0000 [get_ports {rx_block[42]}]
set_load -pin_load 5.0000 [get_ports {rx_block[41]}]
set_load -pin_load 5.0000 [get_ports {rx_block[40]}]
set_load -pin_load 5.0000 [get_ports {rx_block[39]}]
set_load -pin_load 5.0000 [get_ports {rx_block[38]}]
set_load -pin_load 5.0000 [get_ports {rx_block[37]}]
set_load -pin_load 5.0000 [get_ports {rx_block[36]}]
set_load -pin_load 5.0000 [get_ports {rx_block[35]}]
set_load -pin_load 5.0000 [get_ports {rx_block[34]}]
set_load -pin_load 5.0000 [get_ports {rx_block[33]}]
set_load -pin_load 5.0000 [get_ports {rx_block[32]}]
set_load -pin_load 5.0000 [get_ports {rx_block[31]}]
set_load -pin_load 5.0000 [get_ports {rx_block[30]}]
set_load -pin_load 5.0000 [get_ports {rx_block[29]}]
set_load -pin_load 5.0000 [get_ports {rx_block[28]}]
set_load -pin_load 5.0000 [get_ports {rx_block[27]}]
set_load -pin_load 5.0000 [get_ports {rx_block[26]}]
set_load -pin_load 5.0000 [get_ports {rx_block[25]}]
set_load -pin_load 5.0000 [get_ports {rx_block[24]}]
set_load -pin_load 5.0000 [get_ports {rx_block[23]}]
set_load -pin_load 5.0000 [get_ports {rx_block[22]}]
set_load -pin_load 5.0000 [get_ports {rx_block[21]}]
set_load -pin_load 5.0000 [get_ports {rx_block[20]}]
set_load -pin_load 5.0000 [get_ports {rx_block[19]}]
set_load -pin_load 5.0000 [get_ports {rx_block[18]}]
set_load -pin_load 5.0000 [get_ports {rx_block[17]}]
set_load -pin_load 5.0000 [get_ports {rx_block[16]}]
set_load -pin_load 5.0000 [get_ports {rx_block[15]}]
set_load -pin_load 5.0000 [get_ports {rx_block[14]}]
set_load -pin_load 5.0000 [get_ports {rx_block[13]}]
set_load -pin_load 5.0000 [get_ports {rx_block[12]}]
set_load -pin_load 5.0000 [get_ports {rx_block[11]}]
set_load -pin_load 5.0000 [get_ports {rx_block[10]}]
set_load -pin_load 5.0000 [get_ports {rx_block[9]}]
set_load -pin_load 5.0000 [get_ports {rx_block[8]}]
set_load -pin_load 5.0000 [get_ports {rx_block[7]}]
set_load -pin_load 5.0000 [get_ports {rx_block[6]}]
set_load -pin_load 5.0000 [get_ports {rx_block[5]}]
set_load -pin_load 5.0000 [get_ports {rx_block[4]}]
set_load -pin_load 5.0000 [get_ports {rx_block[3]}]
set_load -pin_load 5.0000 [get_ports {rx_block[2]}]
set_load -pin_load 5.0000 [get_ports {rx_block[1]}]
set_load -pin_load 5.0000 [get_ports {rx_block[0]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[9]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[8]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[7]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[6]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[5]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[4]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[3]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[2]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[1]}]
set_load -pin_load 5.0000 [get_ports {rx_slot[0]}]
set_load -pin_load 5.0000 [get_ports {rx_valid[1]}]
set_load -pin_load 5.0000 [get_ports {rx_valid[0]}]
set_load -pin_load 5.0000 [get_ports {scan_in[39]}]
set_load -pin_load 5.0000 [get_ports {scan_in[38]}]
set_load -pin_load 5.0000 [get_ports {scan_in[37]}]
set_load -pin_load 5.0000 [get_ports {scan_in[36]}]
set_load -pin_load 5.0000 [get_ports {scan_in[35]}]
set_load -pin_load 5.0000 [get_ports {scan_in[34]}]
set_load -pin_load 5.0000 [get_ports {scan_in[33]}]
set_load -pin_load 5.0000 [get_ports {scan_in[32]}]
set_load -pin_load 5.0000 [get_ports {scan_in[31]}]
set_load -pin_load 5.0000 [get_ports {scan_in[30]}]
set_load -pin_load 5.0000 [get_ports {scan_in[29]}]
set_load -pin_load 5.0000 [get_ports {scan_in[28]}]
set_load -pin_load 5.0000 [get_ports {scan_in[27]}]
set_load -pin_load 5.0000 [get_ports {scan_in[26]}]
set_load -pin_load 5.0000 [get_ports {scan_in[25]}]
set_load -pin_load 5.0000 [get_ports {scan_in[24]}]
set_load -pin_load 5.0000 [get_ports {scan_in[23]}]
set_load -pin_load 5.0000 [get_ports {scan_in[22]}]
set_load -pin_load 5.0000 [get_ports {scan_in[21]}]
set_load -pin_load 5.0000 [get_ports {scan_in[20]}]
set_load -pin_load 5.0000 [get_ports {scan_in[19]}]
set_load -pin_load 5.0000 [get_ports {scan_in[18]}]
set_load -pin_load 5.0000 [get_ports {scan_in[17]}]
set_load -pin_load 5.0000 [get_ports {scan_in[16]}]
set_load -pin_load 5.0000 [get_ports {scan_in[15]}]
set_load -pin_load 5.0000 [get_ports {scan_in[14]}]
set_load -pin_load 5.0000 [get_ports {scan_in[13]}]
set_load -pin_load 5.0000 [get_ports {scan_in[12]}]
set_load -pin_load 5.0000 [get_ports {scan_in[11]}]
set_load -pin_load 5.0000 [get_ports {scan_in[10]}]
set_load -pin_load 5.0000 [get_ports {scan_in[9]}]
set_load -pin_load 5.0000 [get_ports {scan_in[8]}]
set_load -pin_load 5.0000 [get_ports {scan_in[7]}]
set_load -pin_load 5.0000 [get_ports {scan_in[6]}]
set_load -pin_load 5.0000 [get_ports {scan_in[5]}]
set_load -pin_load 5.0000 [get_ports {scan_in[4]}]
set_load -pin_load 5.0000 [get_ports {scan_in[3]}]
set_load -pin_load 5.0000 [get_ports {scan_in[2]}]
set_load -pin_load 5.0000 [get_ports {scan_in[1]}]
set_load -pin_load 5.0000 [get_ports {scan_in[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[39]}]
set_load -pin_load 5.0000 [get_ports {scan_out[38]}]
set_load -pin_load 5.0000 [get_ports {scan_out[37]}]
set_load -pin_load 5.0000 [get_ports {scan_out[36]}]
set_load -pin_load 5.0000 [get_ports {scan_out[35]}]
set_load -pin_load 5.0000 [get_ports {scan_out[34]}]
set_load -pin_load 5.0000 [get_ports {scan_out[33]}]
set_load -pin_load 5.0000 [get_ports {scan_out[32]}]
set_load -pin_load 5.0000 [get_ports {scan_out[31]}]
set_load -pin_load 5.0000 [get_ports {scan_out[30]}]
set_load -pin_load 5.0000 [get_ports {scan_out[29]}]
set_load -pin_load 5.0000 [get_ports {scan_out[28]}]
set_load -pin_load 5.0000 [get_ports {scan_out[27]}]
set_load -pin_load 5.0000 [get_ports {scan_out[26]}]
set_load -pin_load 5.0000 [get_ports {scan_out[25]}]
set_load -pin_load 5.0000 [get_ports {scan_out[24]}]
set_load -pin_load 5.0000 [get_ports {scan_out[23]}]
set_load -pin_load 5.0000 [get_ports {scan_out[22]}]
set_load -pin_load 5.0000 [get_ports {scan_out[21]}]
set_load -pin_load 5.0000 [get_ports {scan_out[20]}]
set_load -pin_load 5.0000 [get_ports {scan_out[19]}]
set_load -pin_load 5.0000 [get_ports {scan_out[18]}]
set_load -pin_load 5.0000 [get_ports {scan_out[17]}]
set_load -pin_load 5.0000 [get_ports {scan_out[16]}]
set_load -pin_load 5.0000 [get_ports {scan_out[15]}]
set_load -pin_load 5.0000 [get_ports {scan_out[14]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {test_occ_en[1]}]
set_load -pin_load 5.0000 [get_ports {test_occ_en[0]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[131]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[130]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[129]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[128]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[127]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[126]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[125]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[124]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[123]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[122]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[121]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[120]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[119]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[118]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[117]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[116]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[115]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[114]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[113]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[112]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[111]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[110]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[109]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[108]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[107]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[106]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[105]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[104]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[103]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[102]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[101]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[100]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[99]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[98]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[97]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[96]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[95]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[94]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[93]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[92]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[91]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[90]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[89]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[88]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[87]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[86]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[85]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[84]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[83]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[82]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[81]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[80]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[79]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[78]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[77]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[76]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[75]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[74]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[73]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[72]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[71]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[70]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[69]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[68]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[67]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[66]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[65]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[64]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[63]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[62]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[61]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[60]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[59]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[58]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[57]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[56]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[55]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[54]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[53]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[52]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[51]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[50]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[49]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[48]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[47]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[46]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[45]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[44]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[43]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[42]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[41]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[40]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[39]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[38]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[37]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[36]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[35]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[34]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[33]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[32]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[31]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[30]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[29]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[28]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[27]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[26]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[25]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[24]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[23]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[22]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[21]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[20]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[19]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[18]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[17]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[16]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[15]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[14]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[13]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[12]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[11]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[10]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[9]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[8]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[7]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[6]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[5]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[4]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[3]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[2]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[1]}]
set_load -pin_load 5.0000 [get_ports {tx_blk[0]}]
set_load -pin_load 5.0000 [get_ports {tx_blk_valid[1]}]
set_load -pin_load 5.0000 [get_ports {tx_blk_valid[0]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[9]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[8]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[7]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[6]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[5]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[4]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[3]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[2]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[1]}]
set_load -pin_load 5.0000 [get_ports {tx_req_slot[0]}]
set_load -pin_load 5.0000 [get_ports {tx_req_valid[1]}]
set_load -pin_load 5.0000 [get_ports {tx_req_valid[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_tx}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_tx_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_occ_double}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[131]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[130]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[129]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[128]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_block[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_slot[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_valid[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_valid[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_occ_en[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_occ_en[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_slot[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_valid[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_req_valid[0]}]
set_case_analysis 0 [get_pins {u_occ_core.u_scan_en_sync.stable$_SDFF_PP0_/QN}]
set_case_analysis 0 [get_pins {u_occ_tx.u_scan_en_sync.stable$_SDFF_PP0_/QN}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
###############################################################################
# Design Rules
###############################################################################
