name,figure,value
smu,bench_cycles_per_compression,135.06
smu,bench_partial_round_cycles,9
smu,bench_walk_step_cycles,4
smu,cell_area_um2,18663.7
smu,core_area_um2,57890.8
smu,die_area_um2,60046.3
smu,excepted_endpoints,4
smu,exceptions,5
smu,hold_slack_ns,0.010627
smu,max_delays_ns,0.833
smu,period_ns,0.833
smu,power_mw,57.9418
smu,setup_slack_ns,0.010817
smu,synth_cells,111621
smu,timed_endpoints,89088
smu,wire_length_um,1.64463e+06
