# West edge: receive shim and core reset

set receive_inputs [get_ports {rx_valid[*] rx_slot[*] rx_block[*]}]

# functional: the shim is adjacent and launches on the core clock
if {$timing_mode eq "func"} {
  set_input_delay {*}[at_mean_arrival occ_core] -max 400 $receive_inputs
  set_input_delay {*}[at_mean_arrival occ_core] -min 0 $receive_inputs
}

# Bound the receive inputs in the test modes instead of timing them against
# a clock. The tester holds them still while it shifts and captures.
if {$timing_mode ne "func"} {
  set_input_delay {*}[at_mean_arrival occ_core] 0 $receive_inputs
  set_max_delay 1000 -ignore_clock_latency -from $receive_inputs
  set_false_path -hold -from $receive_inputs
}

# Bound the asynchronous reset instead of timing it against a clock. It
# asserts into the reset synchronizer at any time.
set_input_delay {*}[at_mean_arrival occ_core] 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
