name,figure,value
smu,bench_cycles_per_compression,135.06
smu,bench_partial_round_cycles,9
smu,bench_walk_step_cycles,4
smu,cell_area_um2,18655.1
smu,core_area_um2,57890.8
smu,die_area_um2,60046.3
smu,excepted_endpoints,4
smu,exceptions,5
smu,hold_slack_ns,0.005184
smu,max_delays_ns,0.833
smu,period_ns,0.833
smu,power_mw,57.8192
smu,setup_slack_ns,0.008086
smu,synth_cells,111621
smu,timed_endpoints,89088
smu,wire_length_um,1.66139e+06
