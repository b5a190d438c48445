name,figure,value
fgu,bench_egress_latency_cycles,6
fgu,bench_fgu_blocks_per_kcycle,625
fgu,cell_area_um2,9672.02
fgu,core_area_um2,55657.5
fgu,die_area_um2,55778
fgu,excepted_endpoints,38374
fgu,exceptions,27
fgu,hold_slack_ns,0.017913
fgu,max_delays_ns,1
fgu,period_ns,1
fgu,power_mw,97.4715
fgu,setup_slack_ns,0.069414
fgu,synth_cells,52608
fgu,timed_endpoints,94312
fgu,wire_length_um,763894
