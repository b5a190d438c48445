name,figure,value
fgu,bench_egress_latency_cycles,6
fgu,bench_fgu_blocks_per_kcycle,625
fgu,cell_area_um2,9778.78
fgu,core_area_um2,55603.4
fgu,die_area_um2,55794.6
fgu,excepted_endpoints,39234
fgu,exceptions,27
fgu,hold_slack_ns,0.017841
fgu,max_delays_ns,1
fgu,period_ns,1
fgu,power_mw,96.3643
fgu,setup_slack_ns,0.074291
fgu,synth_cells,54223
fgu,timed_endpoints,97334
fgu,wire_length_um,679897
