# Clocks

# core clock, shared with the receive shims
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# transmit clock, shared with the transmit shims
create_clock -name clk_tx -period 1280 [get_ports clk_tx]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

# scan shift clock from the tester
if {$timing_mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Propagate the top's trees once they are built. The blocks' own trees
# come from the clock tree path arcs of their timing models.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
