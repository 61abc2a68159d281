name,figure,value
wqs,bench_bist_macros_passed,31
wqs,bench_db_to_ar_cycles,11
wqs,bench_entries_per_kcycle,377
wqs,bench_hot_queue_entries_per_kcycle,442
wqs,bench_same_function_grant_cycles,2
wqs,bench_stalled_guest_entries_per_kcycle,442
wqs,bench_workload_window_end_ns,57454
wqs,bench_workload_window_start_ns,51742
wqs,cell_area_um2,16669.7
wqs,core_area_um2,69801.8
wqs,die_area_um2,72336.3
wqs,excepted_endpoints,1314
wqs,exceptions,17
wqs,hold_slack_ns,0.004351
wqs,max_delays_ns,3.452
wqs,period_ns,0.952
wqs,power_mw,253.212
wqs,setup_slack_ns,0.016359
wqs,synth_cells,88955
wqs,timed_endpoints,141178
wqs,wire_length_um,1.52534e+06
