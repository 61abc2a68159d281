source flow/settings.tcl
source flow/query.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures 0
set report [open $report_dir/check_collars.txt w]
proc verdict {ok what} {
    global failures report
    set line "[expr {$ok ? {pass} : {FAIL}}] $what"
    puts $report $line
    puts $line
    if {!$ok} {
        incr failures
    }
}
proc note {what} {
    global report
    puts $report "info $what"
    puts "info $what"
}

# every collar cell against the middle of its controller, Manhattan
set roles [find_macro_roles]
set tested 0
foreach {group controller group_roles lane_list} $bist_groups {
    set macros [group_macros $roles $group_roles $lane_list]
    if {[llength $macros] == 0} {
        continue
    }
    incr tested [llength $macros]
    set centre [controller_centre $controller]
    if {$centre eq ""} {
        verdict 0 "bist $group: no cells of $controller"
        continue
    }
    lassign $centre centre_x centre_y
    note [format "bist %s: controller %s centred at (%.1f, %.1f) um" $group $controller \
        [microns $centre_x] [microns $centre_y]]

    set worst {0.0 - - -}
    set over [dict create]
    set empty 0
    dict for {macro cells} [collar_cells $macros] {
        set kinds [dict create register 0 compare 0 mux 0 buffer 0]
        set farthest {0.0 - -}
        dict for {inst kind} $cells {
            dict incr kinds $kind
            lassign [centre_of $inst] x y
            set distance [microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
            if {$distance > $bist_max_distance} {
                dict set over $inst 1
            }
            if {$distance > [lindex $farthest 0]} {
                set farthest [list $distance [plain_name $inst] $kind]
            }
        }
        if {[dict get $kinds register] == 0 || [dict get $kinds mux] == 0} {
            incr empty
        }
        note [format "bist %s: %s collar of %d cells (%s), farthest %.1f um: %s (%s)" $group \
            [plain_name $macro] [dict size $cells] \
            [join [lmap {kind count} $kinds {string cat $count " " $kind}] ", "] {*}$farthest]
        if {[lindex $farthest 0] > [lindex $worst 0]} {
            set worst [list [lindex $farthest 0] [lindex $farthest 1] [plain_name $macro] [lindex $farthest 2]]
        }
    }
    verdict [expr {$empty == 0}] "bist $group: every collar has its registers and a macro input driver ($empty without)"
    verdict [expr {[dict size $over] == 0 && [lindex $worst 0] <= $bist_max_distance}] \
        [format "bist %s: farthest collar cell %.1f um from its controller, at most %.0f (%s, %s of %s; %d cells over)" \
            $group [lindex $worst 0] $bist_max_distance [lindex $worst 1] [lindex $worst 3] [lindex $worst 2] \
            [dict size $over]]
}

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
verdict [expr {$macros > 0 && $tested == $macros}] "every macro in a BIST group ($tested of $macros)"

close $report
if {$failures > 0} {
    puts "check_collars: $failures checks failed"
    exit 1
}
puts "check_collars: all checks passed"
