name,figure,value
rmm,bench_cycles,145483
rmm,bench_data_re_per_cycle,0.997
rmm,bench_data_re_per_cycle_end_ns,56462.3
rmm,bench_data_re_per_cycle_start_ns,35004
rmm,bench_switch_data_re_per_cycle,0.1235
rmm,bench_switch_data_re_per_cycle_end_ns,958.3
rmm,bench_switch_data_re_per_cycle_start_ns,750.4
rmm,bench_unequal_data_re_per_cycle,0.9832
rmm,cell_area_um2,16440.8
rmm,core_area_um2,47728.4
rmm,die_area_um2,49675.1
rmm,excepted_endpoints,23360
rmm,exceptions,26
rmm,hold_slack_ns,0.006541
rmm,max_delays_ns,4.276
rmm,period_ns,0.888889
rmm,power_mw,85.8517
rmm,setup_slack_ns,0.005022
rmm,synth_cells,87536
rmm,timed_endpoints,93655
rmm,wire_length_um,827103
rmm_eco,bench_cycles,23524
rmm_eco,bench_data_re_per_cycle,1
rmm_eco,bench_data_re_per_cycle_end_ns,6586.3
rmm_eco,bench_data_re_per_cycle_start_ns,1199
rmm_eco,bench_switch_data_re_per_cycle,0.1235
rmm_eco,bench_switch_data_re_per_cycle_end_ns,950.3
rmm_eco,bench_switch_data_re_per_cycle_start_ns,742.3
rmm_eco,cell_area_um2,16348.1
rmm_eco,core_area_um2,47728.4
rmm_eco,die_area_um2,49675.1
rmm_eco,excepted_endpoints,23356
rmm_eco,exceptions,26
rmm_eco,hold_slack_ns,0.00419
rmm_eco,max_delays_ns,4.276
rmm_eco,period_ns,0.888889
rmm_eco,power_mw,82.5473
rmm_eco,setup_slack_ns,0.015314
rmm_eco,synth_cells,87341
rmm_eco,timed_endpoints,93647
rmm_eco,wire_length_um,831348
rmm_metal,bench_cycles,23533
rmm_metal,bench_data_re_per_cycle,1
rmm_metal,bench_data_re_per_cycle_end_ns,6594.3
rmm_metal,bench_data_re_per_cycle_start_ns,1207.1
rmm_metal,bench_switch_data_re_per_cycle,0.1235
rmm_metal,bench_switch_data_re_per_cycle_end_ns,958.3
rmm_metal,bench_switch_data_re_per_cycle_start_ns,750.4
rmm_metal,cell_area_um2,16449.5
rmm_metal,core_area_um2,47728.4
rmm_metal,die_area_um2,49675.1
rmm_metal,excepted_endpoints,23360
rmm_metal,exceptions,26
rmm_metal,hold_slack_ns,0.006558
rmm_metal,max_delays_ns,4.276
rmm_metal,period_ns,0.888889
rmm_metal,power_mw,82.9874
rmm_metal,setup_slack_ns,0.001323
rmm_metal,synth_cells,87618
rmm_metal,timed_endpoints,93651
rmm_metal,wire_length_um,827030
