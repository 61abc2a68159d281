set stage $::env(STAGE)
set report [open $report_dir/$stage.txt w]
foreach corner {slow fast} {
    puts $report [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set figures [utilization_figures]
puts $report [format "cell area %.1f um2, utilization %.1f %% of %.1f um2 left by macros and halos" \
    [dict get $figures cell_area] [dict get $figures utilization] [dict get $figures free_area]]
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_physical_only $master] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $report [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f %%)" $cells [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
close $report
puts [exec cat $report_dir/$stage.txt]

source flow/clock_slew.tcl
write_clock_slews $report_dir/clock_slew.txt func {slow fast}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/hold_paths.txt

# limits with the scan enable and the collar select free, since every mode must keep them
set mode_ports [get_ports [list $scan_enable_port $collar_select_port]]
unset_case_analysis $mode_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
set_case_analysis 0 $mode_ports
report_clock_skew -digits 1 > $report_dir/clock_skew.txt
report_clock_latency -digits 1 >> $report_dir/clock_skew.txt
