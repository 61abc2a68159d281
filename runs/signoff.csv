name,figure,value
wqs,bench_bist_macros_passed,31
wqs,bench_db_to_ar_cycles,11
wqs,bench_entries_per_kcycle,377
wqs,bench_hot_queue_entries_per_kcycle,442
wqs,bench_same_function_grant_cycles,2
wqs,bench_stalled_guest_entries_per_kcycle,435
wqs,bench_workload_window_end_ns,57577
wqs,bench_workload_window_start_ns,51865
wqs,cell_area_um2,16456.5
wqs,core_area_um2,69801.8
wqs,die_area_um2,72336.3
wqs,excepted_endpoints,1328
wqs,exceptions,17
wqs,hold_slack_ns,0.003767
wqs,max_delays_ns,3.452
wqs,period_ns,0.952
wqs,power_mw,253.564
wqs,setup_slack_ns,0.002045
wqs,synth_cells,87957
wqs,timed_endpoints,140106
wqs,wire_length_um,1.49369e+06
