estimate_parasitics -placement
set block [ord::get_db_block]

# timing at the slow corner, functional mode
report_worst_slack -max > $report_dir/setup_summary.txt
report_tns >> $report_dir/setup_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 \
    > $report_dir/setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
hook place_report

set report [open $report_dir/place.txt w]
set figures [utilization_figures]
puts $report [format "utilization %.1f %% of %.1f um2 left by macros and halos (cells %.1f um2, taps %.1f um2)" \
    [dict get $figures utilization] [dict get $figures free_area] [dict get $figures cell_area] \
    [dict get $figures tap_area]]
puts $report [format "before setup repair: worst setup slack %.1f ps, total negative slack %.1f ps" \
    {*}$placed_slack]
puts $report [format "after setup repair: worst setup slack %.1f ps, total negative slack %.1f ps (goal %.0f ps)" \
    [worst_slack -max] [total_negative_slack -max] $setup_goal_ps]
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical_only $master] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $report [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f %%)" $cells [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# BIST controllers against their collars
set roles [find_macro_roles]
foreach {group controller group_roles lanes} $bist_groups {
    set macros [group_macros $roles $group_roles $lanes]
    if {[llength $macros] == 0} {
        continue
    }
    lassign [collar_distance $controller $macros] distance cell macro
    puts $report [format "bist %-10s farthest collar cell %.1f um from its controller (limit %.0f), %s of %s" \
        $group $distance $bist_max_distance $cell $macro]
}
close $report
puts [exec cat $report_dir/place.txt]
puts [exec cat $report_dir/setup_summary.txt]
