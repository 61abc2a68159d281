source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)
set mode $::env(TIMING_MODE)

# final database with its extracted parasitics, one mode
read_db $pnr_dir/final.odb
source flow/corners.tcl
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# setup and hold at each corner
set report [open $report_dir/timing_$mode.txt w]
foreach corner {slow fast} {
    puts $report [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/setup_paths_$mode.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/hold_paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$mode.txt
report_clock_skew -digits 1 > $report_dir/clock_skew_$mode.txt
