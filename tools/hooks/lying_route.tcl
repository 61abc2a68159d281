# detailed routing of the lying-macro trial (flow/lying/route.tcl): without timing, since the
# trial reads no constraints, and for the off_track candidate with wires free to leave the
# tracks for the pins
set extra {-no_timing}
if {$::access eq "off_track"} {
    lappend extra -spread_off_track
}
puts "lying trial: detailed_route [concat $::route_options $extra]"
detailed_route {*}$::route_options {*}$extra
