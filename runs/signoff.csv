name,figure,value
smu,bench_cycles_per_compression,135.06
smu,bench_partial_round_cycles,9
smu,bench_walk_step_cycles,4
smu,cell_area_um2,18046.2
smu,core_area_um2,57890.8
smu,die_area_um2,60046.3
smu,excepted_endpoints,4
smu,exceptions,4
smu,hold_slack_ns,0.0109
smu,max_delays_ns,0.889
smu,period_ns,0.889
smu,power_mw,78.5645
smu,setup_slack_ns,0.013517
smu,synth_cells,110167
smu,timed_endpoints,71584
smu,wire_length_um,1.60783e+06
