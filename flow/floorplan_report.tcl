set figures [utilization_figures]
set report [open $report_dir/floorplan.txt w]
foreach key {core_area macro_area halo_area free_area cell_area tap_area} {
    puts $report [format "%-12s %10.1f um2" $key [dict get $figures $key]]
}
puts $report [format "%-12s %10.1f %% (target %.1f)" utilization [dict get $figures utilization] $target_utilization]
foreach region {west fetch lanes completion} {
    puts $report [format "region %-10s %7.2f to %7.2f um" $region $region_left($region) \
        [expr {$region_left($region) + $region_length($region)}]]
}
close $report
puts [exec cat $report_dir/floorplan.txt]
