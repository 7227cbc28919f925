name,figure,value
dcu_slice,bench_cycles,10236
dcu_slice,bench_peak_records_per_kcycle,32000
dcu_slice,bench_records_per_kcycle,15872
dcu_slice,bench_results_per_kcycle,3968
dcu_slice,bench_steady_from_ns,2929
dcu_slice,bench_steady_to_ns,5149
dcu_slice,cell_area_um2,13392.8
dcu_slice,core_area_um2,46228.6
dcu_slice,die_area_um2,48205
dcu_slice,excepted_endpoints,0
dcu_slice,exceptions,8
dcu_slice,hold_slack_ns,0.012659
dcu_slice,period_ns,0.7407
dcu_slice,power_mw,125.734
dcu_slice,setup_slack_ns,0.013907
dcu_slice,synth_cells,65391
dcu_slice,timed_endpoints,181744
dcu_slice,wire_length_um,848157
dcu_top,bench_cycles,10236
dcu_top,bench_peak_records_per_kcycle,32000
dcu_top,bench_records_per_kcycle,15872
dcu_top,bench_results_per_kcycle,3968
dcu_top,bench_steady_from_ns,2929
dcu_top,bench_steady_to_ns,5149
dcu_top,cell_area_um2,10043.6
dcu_top,core_area_um2,275603
dcu_top,die_area_um2,275603
dcu_top,excepted_endpoints,20170
dcu_top,exceptions,26
dcu_top,hold_slack_ns,0.006768
dcu_top,max_delays_ns,13.9814
dcu_top,period_ns,0.7407
dcu_top,power_mw,601.454
dcu_top,setup_slack_ns,0.007267
dcu_top,synth_cells,41343
dcu_top,timed_endpoints,145800
dcu_top,wire_length_um,904532
