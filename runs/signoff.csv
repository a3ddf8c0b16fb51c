name,figure,value
rpu,bench_cycles,30247
rpu,bench_idle_end_ns,28463
rpu,bench_idle_start_ns,26263
rpu,bench_pixels_per_kcycle,961.8
rpu,cell_area_um2,11721.9
rpu,core_area_um2,32804.8
rpu,die_area_um2,34422.8
rpu,excepted_endpoints,4134
rpu,exceptions,16
rpu,hold_slack_ns,0.008768
rpu,max_delays_ns,10.941
rpu,period_ns,0.941
rpu,power_mw,67.8025
rpu,setup_slack_ns,0.025888
rpu,synth_cells,67228
rpu,timed_endpoints,56802
rpu,wire_length_um,496822
