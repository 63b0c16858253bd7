name,figure,value
smu,bench_cycles_per_compression,135.06
smu,bench_partial_round_cycles,9
smu,bench_walk_step_cycles,4
smu,cell_area_um2,18089.4
smu,core_area_um2,57890.8
smu,die_area_um2,60046.3
smu,excepted_endpoints,4
smu,exceptions,4
smu,hold_slack_ns,0.010928
smu,max_delays_ns,0.889
smu,period_ns,0.889
smu,power_mw,101.991
smu,setup_slack_ns,0.021795
smu,synth_cells,109986
smu,timed_endpoints,71568
smu,wire_length_um,1.5628e+06
