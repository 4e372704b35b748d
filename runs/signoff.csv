name,figure,value
im2c,bench_cycles_per_ref_sample,4
im2c,bench_cycles_per_rx_sample,8
im2c,bench_rx_latency_cycles,2
im2c,bench_workload_end_ns,6990
im2c,bench_workload_start_ns,190
im2c,cell_area_um2,8238.46
im2c,core_area_um2,30665
im2c,die_area_um2,32218.2
im2c,excepted_endpoints,2230
im2c,exceptions,24
im2c,hold_slack_ns,0.004402
im2c,max_delays_ns,0.8138
im2c,period_ns,0.8138
im2c,power_mw,98.6502
im2c,setup_slack_ns,0.028208
im2c,synth_cells,47855
im2c,timed_endpoints,54292
im2c,wire_length_um,334416
im2c_compact,bench_cycles_per_ref_sample,4
im2c_compact,bench_cycles_per_rx_sample,8
im2c_compact,bench_rx_latency_cycles,2
im2c_compact,bench_workload_end_ns,6990
im2c_compact,bench_workload_start_ns,190
im2c_compact,cell_area_um2,8141.73
im2c_compact,core_area_um2,24383
im2c_compact,die_area_um2,25770.8
im2c_compact,excepted_endpoints,2242
im2c_compact,exceptions,24
im2c_compact,hold_slack_ns,0.00769
im2c_compact,max_delays_ns,0.8138
im2c_compact,period_ns,0.8138
im2c_compact,power_mw,98.2344
im2c_compact,setup_slack_ns,0.027412
im2c_compact,synth_cells,47624
im2c_compact,timed_endpoints,54322
im2c_compact,wire_length_um,324187
im2c_compact_lp,bench_cycles_per_ref_sample,4
im2c_compact_lp,bench_cycles_per_rx_sample,8
im2c_compact_lp,bench_rx_latency_cycles,2
im2c_compact_lp,bench_workload_end_ns,6990
im2c_compact_lp,bench_workload_start_ns,190
im2c_compact_lp,cell_area_um2,8096.42
im2c_compact_lp,core_area_um2,24383
im2c_compact_lp,die_area_um2,25770.8
im2c_compact_lp,excepted_endpoints,2242
im2c_compact_lp,exceptions,24
im2c_compact_lp,hold_slack_ns,0.013639
im2c_compact_lp,max_delays_ns,0.8138
im2c_compact_lp,period_ns,0.8138
im2c_compact_lp,power_mw,45.6156
im2c_compact_lp,setup_slack_ns,0.036455
im2c_compact_lp,synth_cells,47635
im2c_compact_lp,timed_endpoints,54388
im2c_compact_lp,wire_length_um,320238
im2c_eco,bench_cycles_per_ref_sample,4
im2c_eco,bench_cycles_per_rx_sample,8
im2c_eco,bench_rx_latency_cycles,2
im2c_eco,bench_workload_end_ns,6990
im2c_eco,bench_workload_start_ns,190
im2c_eco,cell_area_um2,8254.66
im2c_eco,core_area_um2,30665
im2c_eco,die_area_um2,32218.2
im2c_eco,excepted_endpoints,2242
im2c_eco,exceptions,24
im2c_eco,hold_slack_ns,0.005304
im2c_eco,max_delays_ns,0.8138
im2c_eco,period_ns,0.8138
im2c_eco,power_mw,98.6778
im2c_eco,setup_slack_ns,0.0282
im2c_eco,synth_cells,47624
im2c_eco,timed_endpoints,54322
im2c_eco,wire_length_um,341142
im2c_fast,bench_cycles_per_ref_sample,4
im2c_fast,bench_cycles_per_rx_sample,8
im2c_fast,bench_rx_latency_cycles,2
im2c_fast,bench_workload_end_ns,6210
im2c_fast,bench_workload_start_ns,190
im2c_fast,cell_area_um2,8395.76
im2c_fast,core_area_um2,24383
im2c_fast,die_area_um2,25770.8
im2c_fast,excepted_endpoints,2242
im2c_fast,exceptions,24
im2c_fast,hold_slack_ns,0.013518
im2c_fast,max_delays_ns,0.6781
im2c_fast,period_ns,0.6781
im2c_fast,power_mw,56.7606
im2c_fast,setup_slack_ns,0.011341
im2c_fast,synth_cells,48882
im2c_fast,timed_endpoints,54388
im2c_fast,wire_length_um,330413
im2c_fast31,bench_cycles_per_ref_sample,4
im2c_fast31,bench_cycles_per_rx_sample,8
im2c_fast31,bench_rx_latency_cycles,2
im2c_fast31,bench_workload_end_ns,6210
im2c_fast31,bench_workload_start_ns,190
im2c_fast31,cell_area_um2,8356.1
im2c_fast31,core_area_um2,24383
im2c_fast31,die_area_um2,25770.8
im2c_fast31,excepted_endpoints,2242
im2c_fast31,exceptions,24
im2c_fast31,hold_slack_ns,0.011862
im2c_fast31,max_delays_ns,0.6781
im2c_fast31,period_ns,0.6781
im2c_fast31,power_mw,56.691
im2c_fast31,setup_slack_ns,0.018091
im2c_fast31,synth_cells,48975
im2c_fast31,timed_endpoints,54388
im2c_fast31,wire_length_um,329575
