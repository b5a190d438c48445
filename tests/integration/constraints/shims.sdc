# Receive and transmit shims

set receive_pins [get_pins -hierarchical {u_port*/rx_valid[*] u_port*/rx_slot[*] u_port*/rx_block[*]}]
set request_pins [get_pins -hierarchical {u_port*/tx_req_valid[*] u_port*/tx_req_slot[*]}]
set block_pins [get_pins -hierarchical {u_port*/tx_blk_valid[*] u_port*/tx_blk[*]}]

# Cut the seeds of the stand-in shims and their parity outputs. They only
# keep the shim registers in the netlist, and their budgets against the
# clock ports would be set by the top's insertion, not by the blocks.
set_input_delay -clock clk_core 0 [get_ports rx_seed]
set_input_delay -clock clk_tx 0 [get_ports tx_seed]
set_output_delay -clock clk_tx 0 [get_ports {tx_check[*]}]
set_false_path -from [get_ports {rx_seed tx_seed}]
set_false_path -to [get_ports {tx_check[*]}]

# Bound the shim paths in the test modes instead of timing them at speed.
# The tester holds the shim registers still while it shifts and captures,
# as the block's own constraints assume of its shim ports.
if {$timing_mode ne "func"} {
  set_max_delay 1000 -ignore_clock_latency -through $receive_pins
  set_max_delay 1000 -ignore_clock_latency -through $request_pins
  set_max_delay 1000 -ignore_clock_latency -through $block_pins
  set_false_path -hold -through $receive_pins
  set_false_path -hold -through $request_pins
  set_false_path -hold -through $block_pins
}

# Bound the asynchronous resets instead of timing them against a clock.
# They assert into each block's reset synchronizers at any time.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_tx 0 [get_ports rst_tx_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]
