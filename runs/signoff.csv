name,figure,value
rpu,bench_cycles,29225
rpu,bench_idle_end_ns,27500
rpu,bench_idle_start_ns,25300
rpu,bench_pixels_per_kcycle,999.3
rpu,cell_area_um2,9646.81
rpu,core_area_um2,28844.6
rpu,die_area_um2,30361.9
rpu,excepted_endpoints,3834
rpu,exceptions,16
rpu,hold_slack_ns,0.007408
rpu,max_delays_ns,10.941
rpu,period_ns,0.941
rpu,power_mw,64.1384
rpu,setup_slack_ns,0.031851
rpu,synth_cells,58387
rpu,timed_endpoints,47850
rpu,wire_length_um,432124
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
rpu_eco2,bench_cycles,29227
rpu_eco2,bench_idle_end_ns,27503
rpu_eco2,bench_idle_start_ns,25303
rpu_eco2,bench_pixels_per_kcycle,999.3
rpu_eco2,cell_area_um2,9621.9
rpu_eco2,core_area_um2,28844.6
rpu_eco2,die_area_um2,30361.9
rpu_eco2,excepted_endpoints,3828
rpu_eco2,exceptions,16
rpu_eco2,hold_slack_ns,0.006381
rpu_eco2,max_delays_ns,10.941
rpu_eco2,period_ns,0.941
rpu_eco2,power_mw,64.4332
rpu_eco2,setup_slack_ns,0.019873
rpu_eco2,synth_cells,58466
rpu_eco2,timed_endpoints,47815
rpu_eco2,wire_length_um,441135
rpu_fast,bench_cycles,29225
rpu_fast,bench_idle_end_ns,27500
rpu_fast,bench_idle_start_ns,25300
rpu_fast,bench_pixels_per_kcycle,999.3
rpu_fast,cell_area_um2,9825.58
rpu_fast,core_area_um2,28844.6
rpu_fast,die_area_um2,30361.9
rpu_fast,excepted_endpoints,3834
rpu_fast,exceptions,16
rpu_fast,hold_slack_ns,0.010148
rpu_fast,max_delays_ns,10.8
rpu_fast,period_ns,0.8
rpu_fast,power_mw,71.8809
rpu_fast,setup_slack_ns,0.020513
rpu_fast,synth_cells,61863
rpu_fast,timed_endpoints,47850
rpu_fast,wire_length_um,447483
rpu_fast_eco2,bench_cycles,29227
rpu_fast_eco2,bench_idle_end_ns,27503
rpu_fast_eco2,bench_idle_start_ns,25303
rpu_fast_eco2,bench_pixels_per_kcycle,999.3
rpu_fast_eco2,cell_area_um2,9643.39
rpu_fast_eco2,core_area_um2,28844.6
rpu_fast_eco2,die_area_um2,30361.9
rpu_fast_eco2,excepted_endpoints,3828
rpu_fast_eco2,exceptions,16
rpu_fast_eco2,hold_slack_ns,0.00795
rpu_fast_eco2,max_delays_ns,10.8
rpu_fast_eco2,period_ns,0.8
rpu_fast_eco2,power_mw,71.2516
rpu_fast_eco2,setup_slack_ns,0.022355
rpu_fast_eco2,synth_cells,59007
rpu_fast_eco2,timed_endpoints,47815
rpu_fast_eco2,wire_length_um,433468
