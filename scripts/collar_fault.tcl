source flow/settings.tcl
source flow/query.tcl

# a copy of the layout with one collar mux moved to the core corner farthest from its controller
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

lassign $bist_groups group controller group_roles lanes
set macro [lindex [group_macros [find_macro_roles] $group_roles $lanes] 0]
set moved ""
dict for {inst kind} [dict get [collar_cells [list $macro]] $macro] {
    if {$kind eq "mux"} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "no collar mux found for [plain_name $macro]"
}

lassign [controller_centre $controller] centre_x centre_y
set core [$block getCoreArea]
set x [expr {abs([$core xMin] - $centre_x) > abs([$core xMax] - $centre_x) ? [$core xMin] : [$core xMax] - 2000}]
set y [expr {abs([$core yMin] - $centre_y) > abs([$core yMax] - $centre_y) ? [$core yMin] : [$core yMax] - 1000}]
$moved setLocation $x $y
puts [format "moved %s of %s to (%.2f, %.2f) um" [plain_name $moved] [plain_name $macro] [microns $x] [microns $y]]
write_def $::env(FAULT_DEF)
