# Test pins

set test_inputs [get_ports {scan_in[*] scan_en test_mode test_occ_en[*] test_occ_double}]
set test_outputs [get_ports {scan_out[*]}]

# shift: the tester drives scan_in and samples scan_out at the falling
# edge of scan_clk. A rising-edge launch would race the blocks' own
# scan_clk trees, which reach their first registers over 300 ps later.
if {$timing_mode eq "shift"} {
  set_input_delay -clock scan_clk -clock_fall 0 $test_inputs
  set_output_delay -clock scan_clk -clock_fall 0 $test_outputs
}

# functional and capture: static test pins
# The tester holds these pins still while the fast clocks run, so they are
# bounded like the resets. test_mode, and scan_en in capture, are set by
# case analysis and need no bound.
if {$timing_mode ne "shift"} {
  set static_names {scan_in[*] test_occ_en[*] test_occ_double}
  if {$timing_mode eq "func"} {
    lappend static_names scan_en
  }
  set static_inputs [get_ports $static_names]
  set_input_delay -clock clk_core 0 $static_inputs
  set_output_delay -clock clk_core 0 $test_outputs
  set_max_delay 1000 -ignore_clock_latency -from $static_inputs
  set_max_delay 1000 -ignore_clock_latency -to $test_outputs
  set_false_path -hold -from $static_inputs
  set_false_path -hold -to $test_outputs
}
