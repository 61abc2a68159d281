source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# floorplan and constraints
read_db $::env(STAGE_IN)
source flow/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# BIST controllers beside their collars
source flow/bist_regions.tcl

# first global placement, then the chains by location
# The scan enable is held untouched until its own tree is built after the chains.
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# electrical repair, then setup repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
set placed_slack [list [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/setup_paths_placed.txt
hook place_placed
repair_timing -setup
detailed_placement
improve_placement

# collar cells that their fence left out, moved into its strip
set collar_moves [far_collar_moves $collar_move_margin]
puts "place: [llength $collar_moves] collar cells moved into their strips"
if {[llength $collar_moves] > 0} {
    apply_collar_moves $collar_moves
    detailed_placement
}
check_placement

# figures
source flow/place_report.tcl

# database
write_stage
