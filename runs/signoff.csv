name,figure,value
rpu,bench_cycles,29225
rpu,bench_idle_end_ns,27500
rpu,bench_idle_start_ns,25300
rpu,bench_pixels_per_kcycle,999.3
rpu,cell_area_um2,9441.69
rpu,core_area_um2,28844.6
rpu,die_area_um2,30361.9
rpu,excepted_endpoints,3806
rpu,exceptions,16
rpu,hold_slack_ns,0.005234
rpu,max_delays_ns,10.941
rpu,period_ns,0.941
rpu,power_mw,63.9041
rpu,setup_slack_ns,0.030794
rpu,synth_cells,59579
rpu,timed_endpoints,47496
rpu,wire_length_um,440263
rpu_eco1,bench_cycles,30247
rpu_eco1,bench_idle_end_ns,28463
rpu_eco1,bench_idle_start_ns,26263
rpu_eco1,bench_pixels_per_kcycle,961.8
rpu_eco1,cell_area_um2,11732.3
rpu_eco1,core_area_um2,32804.8
rpu_eco1,die_area_um2,34422.8
rpu_eco1,excepted_endpoints,4146
rpu_eco1,exceptions,16
rpu_eco1,hold_slack_ns,0.008767
rpu_eco1,max_delays_ns,10.941
rpu_eco1,period_ns,0.941
rpu_eco1,power_mw,67.8193
rpu_eco1,setup_slack_ns,0.025887
rpu_eco1,synth_cells,66418
rpu_eco1,timed_endpoints,56826
rpu_eco1,wire_length_um,497539
rpu_fast,bench_cycles,29225
rpu_fast,bench_idle_end_ns,27500
rpu_fast,bench_idle_start_ns,25300
rpu_fast,bench_pixels_per_kcycle,999.3
rpu_fast,cell_area_um2,9427.22
rpu_fast,core_area_um2,28844.6
rpu_fast,die_area_um2,30361.9
rpu_fast,excepted_endpoints,3806
rpu_fast,exceptions,16
rpu_fast,hold_slack_ns,0.00944
rpu_fast,max_delays_ns,10.8
rpu_fast,period_ns,0.8
rpu_fast,power_mw,70.7607
rpu_fast,setup_slack_ns,0.010641
rpu_fast,synth_cells,59892
rpu_fast,timed_endpoints,47496
rpu_fast,wire_length_um,425599
