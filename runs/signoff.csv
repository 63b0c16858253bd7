name,figure,value
smu,bench_cycles_per_compression,135.06
smu,bench_partial_round_cycles,9
smu,bench_walk_step_cycles,4
smu,cell_area_um2,18308.6
smu,core_area_um2,57890.8
smu,die_area_um2,60046.3
smu,excepted_endpoints,4
smu,exceptions,5
smu,hold_slack_ns,0.010335
smu,max_delays_ns,0.889
smu,period_ns,0.889
smu,power_mw,75.0956
smu,setup_slack_ns,0.017529
smu,synth_cells,110167
smu,timed_endpoints,71811
smu,wire_length_um,1.62839e+06
smu_eco1,bench_cycles_per_compression,135.06
smu_eco1,bench_partial_round_cycles,9
smu_eco1,bench_walk_step_cycles,4
smu_eco1,cell_area_um2,18289.3
smu_eco1,core_area_um2,57890.8
smu_eco1,die_area_um2,60046.3
smu_eco1,excepted_endpoints,4
smu_eco1,exceptions,5
smu_eco1,hold_slack_ns,0.010445
smu_eco1,max_delays_ns,0.889
smu_eco1,period_ns,0.889
smu_eco1,power_mw,74.9414
smu_eco1,setup_slack_ns,0.0273
smu_eco1,synth_cells,110588
smu_eco1,timed_endpoints,71871
smu_eco1,wire_length_um,1.59911e+06
