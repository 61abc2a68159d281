name,figure,value
wqs,bench_bist_macros_passed,31
wqs,bench_db_to_ar_cycles,11
wqs,bench_entries_per_kcycle,376
wqs,bench_hot_queue_entries_per_kcycle,440
wqs,bench_same_function_grant_cycles,2
wqs,bench_stalled_guest_entries_per_kcycle,442
wqs,bench_workload_window_end_ns,57379
wqs,bench_workload_window_start_ns,51667
wqs,cell_area_um2,16500.8
wqs,core_area_um2,69801.8
wqs,die_area_um2,72336.3
wqs,excepted_endpoints,1298
wqs,exceptions,17
wqs,hold_slack_ns,0.010466
wqs,max_delays_ns,3.452
wqs,period_ns,0.952
wqs,power_mw,252.544
wqs,setup_slack_ns,0.006933
wqs,synth_cells,88782
wqs,timed_endpoints,141391
wqs,wire_length_um,1.55407e+06
