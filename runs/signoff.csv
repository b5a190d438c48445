name,figure,value
fgu,bench_egress_latency_cycles,6
fgu,bench_fgu_blocks_per_kcycle,625
fgu,cell_area_um2,9624.86
fgu,core_area_um2,55603.4
fgu,die_area_um2,55794.6
fgu,excepted_endpoints,38374
fgu,exceptions,27
fgu,hold_slack_ns,0.01764
fgu,max_delays_ns,1
fgu,period_ns,1
fgu,power_mw,95.8753
fgu,setup_slack_ns,0.059324
fgu,synth_cells,52608
fgu,timed_endpoints,94312
fgu,wire_length_um,697141
