name,figure,value
wqs,bench_bist_macros_passed,31
wqs,bench_db_to_ar_cycles,11
wqs,bench_entries_per_kcycle,348
wqs,bench_hot_queue_entries_per_kcycle,386
wqs,bench_same_function_grant_cycles,2
wqs,bench_stalled_guest_entries_per_kcycle,407
wqs,bench_workload_window_end_ns,57016
wqs,bench_workload_window_start_ns,51304
wqs,cell_area_um2,15853.7
wqs,core_area_um2,69801.8
wqs,die_area_um2,72336.3
wqs,excepted_endpoints,1320
wqs,exceptions,17
wqs,hold_slack_ns,0.01229
wqs,max_delays_ns,3.452
wqs,period_ns,0.952
wqs,power_mw,251.108
wqs,setup_slack_ns,0.029719
wqs,synth_cells,85791
wqs,timed_endpoints,136647
wqs,wire_length_um,1.35136e+06
