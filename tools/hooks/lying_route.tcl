# the router's own check of drawn accesses, before any detailed wire exists
if {$::access in {edge stub}} {
    detailed_route -check_only -output_drc $::out_dir/drawn_check.rpt
}

# the trial reads no constraints, so it routes without timing; off_track lets wires leave the tracks
set extra {-no_timing}
if {$::access eq "off_track"} {
    lappend extra -spread_off_track
}
puts "lying trial: detailed_route [concat $::route_options $extra]"
detailed_route {*}$::route_options {*}$extra
