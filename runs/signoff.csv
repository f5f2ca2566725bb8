name,figure,value
rmm,bench_cycles,23524
rmm,bench_data_re_per_cycle,0.9975
rmm,bench_data_re_per_cycle_end_ns,6586.3
rmm,bench_data_re_per_cycle_start_ns,1199
rmm,bench_switch_data_re_per_cycle,0.1235
rmm,bench_switch_data_re_per_cycle_end_ns,950.3
rmm,bench_switch_data_re_per_cycle_start_ns,742.3
rmm,cell_area_um2,17008.8
rmm,core_area_um2,47912.3
rmm,die_area_um2,49861.2
rmm,excepted_endpoints,23348
rmm,exceptions,26
rmm,hold_slack_ns,-0.013241
rmm,max_delays_ns,4.276
rmm,period_ns,0.888889
rmm,setup_slack_ns,-0.010915
rmm,synth_cells,88213
rmm,timed_endpoints,93283
rmm,wire_length_um,723770
