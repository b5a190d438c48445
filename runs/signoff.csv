name,figure,value
fgu,bench_egress_latency_cycles,6
fgu,bench_fgu_blocks_per_kcycle,625
fgu,cell_area_um2,9972.68
fgu,core_area_um2,55603.4
fgu,die_area_um2,55794.6
fgu,excepted_endpoints,39312
fgu,exceptions,27
fgu,hold_slack_ns,0.017889
fgu,max_delays_ns,1
fgu,period_ns,1
fgu,power_mw,96.7766
fgu,setup_slack_ns,0.037702
fgu,synth_cells,54638
fgu,timed_endpoints,97539
fgu,wire_length_um,718573
