# East edge: transmit shim and transmit reset

set request_inputs [get_ports {tx_req_valid[*] tx_req_slot[*]}]
set block_outputs [get_ports {tx_blk_valid[*] tx_blk[*]}]

# functional: the shim requests and takes the blocks on the transmit clock
if {$timing_mode eq "func"} {
  set_input_delay {*}[at_mean_arrival occ_tx] -max 576 $request_inputs
  set_input_delay {*}[at_mean_arrival occ_tx] -min 0 $request_inputs
  set_output_delay {*}[at_mean_arrival occ_tx] -max 576 $block_outputs
  set_output_delay {*}[at_mean_arrival occ_tx] -min 0 $block_outputs
}

# Bound the shim ports in the test modes instead of timing them against a
# clock. The tester holds the requests still and reads the blocks only
# after the chains have shifted them out.
if {$timing_mode ne "func"} {
  set_input_delay {*}[at_mean_arrival occ_tx] 0 $request_inputs
  set_output_delay {*}[at_mean_arrival occ_tx] 0 $block_outputs
  set_max_delay 1000 -ignore_clock_latency -from $request_inputs
  set_max_delay 1000 -ignore_clock_latency -to $block_outputs
  set_false_path -hold -from $request_inputs
  set_false_path -hold -to $block_outputs
}

# Bound the asynchronous reset instead of timing it against a clock. It
# asserts into the reset synchronizer at any time.
set_input_delay {*}[at_mean_arrival occ_tx] 0 [get_ports rst_tx_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
