source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# design behind the tree
read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $rc_script
hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
set routed_slack [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts [format "global route, before repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" {*}$routed_slack]

# timing repair on the global routes
# Hold and the electrical limits are repaired with the scan enable free and hold also
# across the shift clocks, as in the clock tree stage. Setup is repaired once more after
# it, because hold repair resizes cells on paths that had slack.
global_route -start_incremental
repair_each_mode -setup -setup_margin 0
unset_case_analysis [get_ports $scan_enable_port]
check_hold_across $shift_clocks
repair_each_mode -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $collar_select_port]
repair_design -slew_margin $slew_margin
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_each_mode -setup -setup_margin 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "global route, after repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# detailed route
# A call that leaves markers can be continued from its wires, so up to two more calls follow.
set drc_count -1
for {set call 0} {$call < 3 && $drc_count != 0} {incr call} {
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set drc_file [open $report_dir/drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
}

# antennas
# The kit's technology LEF states no antenna rules, so this check finds nothing by design.
check_antennas -report_file $report_dir/antenna.txt

# fillers
filler_placement $filler_cells
global_connect
check_placement

# database
write_stage

# figures in the functional view
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source flow/stage_report.tcl
set report [open $report_dir/route.txt a]
puts $report "detailed route: $drc_count violations"
close $report
