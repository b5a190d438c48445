# Clocks

# Create the fast clocks in every mode. They keep running in shift, where
# they clock only the controllers' own synchronizers and pulse counters.

# core domain
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# transmit domain
create_clock -name clk_tx -period 1280 [get_ports clk_tx]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

# scan shift
if {$timing_mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Create the controllers' clocks on their output cells. The mux passes the
# fast clock in functional and capture modes and scan_clk in shift, so the
# master follows the mode. They are combinational so that their latency is
# never traced through the pulse counter that drives the capture gate.
if {$timing_mode eq "shift"} {
  set core_master scan_clk
  set transmit_master scan_clk
  set core_setup 300
  set transmit_setup 300
} else {
  set core_master clk_core
  set transmit_master clk_tx
  set core_setup 30
  set transmit_setup 38.4
}

create_generated_clock -name occ_core -combinational \
  -source [get_ports $core_master] -master_clock $core_master -divide_by 1 \
  [get_pins u_occ_core.u_select.u_cell/Y]
set_clock_uncertainty -setup $core_setup [get_clocks occ_core]
set_clock_uncertainty -hold 8 [get_clocks occ_core]

create_generated_clock -name occ_tx -combinational \
  -source [get_ports $transmit_master] -master_clock $transmit_master -divide_by 1 \
  [get_pins u_occ_tx.u_select.u_cell/Y]
set_clock_uncertainty -setup $transmit_setup [get_clocks occ_tx]
set_clock_uncertainty -hold 8 [get_clocks occ_tx]
