# Core and transmit crossings

# Bound the paths between the two domains instead of cutting them. The
# clocks are asynchronous, and every crossing goes through a Gray-coded
# pointer or a two-flop synchronizer except the egress slot table. The
# transmit lookup reads that table straight, because a command changes an
# entry only while its slot is not requested and a core reset clears it only
# while the lookup is held. Only the delay needs a limit.
# In capture each controller pulses its own domain in a window of its own,
# so these paths are never captured at speed there either, and the same
# bound is all that applies.
if {$timing_mode ne "shift"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks occ_core] -to [get_clocks occ_tx]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks occ_tx] -to [get_clocks occ_core]
  set_false_path -hold -from [get_clocks occ_core] -to [get_clocks occ_tx]
  set_false_path -hold -from [get_clocks occ_tx] -to [get_clocks occ_core]
}

