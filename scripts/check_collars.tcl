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

# bist collars: the wrapper's own cells and the drivers of the macro's inputs
set roles [find_macro_roles]
set prefixes [dict create]
foreach {group controller group_roles lane_list} $bist_groups {
    dict set prefixes "$controller." {}
    foreach inst [group_macros $roles $group_roles $lane_list] {
        dict set prefixes "[file rootname [plain_name $inst]]." {}
    }
}
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TIE* [$master getName]]} {
        continue
    }
    set name [plain_name $inst]
    set dot [string length $name]
    while {[set dot [string last . $name [expr {$dot - 1}]]] > 0} {
        set prefix [string range $name 0 $dot]
        if {[dict exists $prefixes $prefix]} {
            dict lappend members $prefix $inst
            break
        }
    }
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# A collar counts as beside its macro while every one of its cells lies within this
# distance of the macro's pins. Beyond it, the placer has spread the wrapper's gates
# towards their other loads, and the macro's pin edge stands for the collar.
set collar_reach 20.0
set tested 0
foreach {group controller group_roles lane_list} $bist_groups {
    set macros [group_macros $roles $group_roles $lane_list]
    if {[llength $macros] == 0} {
        continue
    }
    incr tested [llength $macros]
    if {![dict exists $members "$controller."]} {
        verdict 0 "bist $group: no cells of $controller"
        continue
    }
    set sum_x 0
    set sum_y 0
    set cells [dict get $members "$controller."]
    foreach inst $cells {
        lassign [centre_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    note [format "bist %s: controller %s, %d cells centred at (%.1f, %.1f) um" $group $controller \
        [llength $cells] [microns $centre_x] [microns $centre_y]]

    set worst 0.0
    set worst_macro ""
    foreach macro $macros {
        set pins {}
        set collar [dict create]
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $macro_clock_pins} {
                continue
            }
            lassign [driver_through_buffers [$iterm getNet]] kind driver
            if {$kind eq "pin" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                dict set collar [$driver getInst] 1
            }
        }
        set prefix "[file rootname [plain_name $macro]]."
        if {[dict exists $members $prefix]} {
            foreach inst [dict get $members $prefix] {
                dict set collar $inst 1
            }
        }
        set pin_box [list \
            [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] \
            [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]]
        set spread 0
        set farthest 0
        foreach inst [dict keys $collar] {
            lassign [centre_of $inst] x y
            set spread [expr {max($spread, [box_distance $x $y $pin_box])}]
            set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        lassign $pin_box x0 y0 x1 y1
        if {[dict size $collar] > 0 && [microns $spread] <= $collar_reach} {
            set distance [microns $farthest]
            set basis "from its farthest cell"
        } else {
            set distance [microns [expr {abs(($x0 + $x1) / 2 - $centre_x) + abs(($y0 + $y1) / 2 - $centre_y)}]]
            set basis "from the middle of the macro's pin edge"
        }
        note [format "bist %s: %s collar of %d cells spread %.1f um from the pins, %.1f um %s" $group \
            [plain_name $macro] [dict size $collar] [microns $spread] $distance $basis]
        if {$distance > $worst} {
            set worst $distance
            set worst_macro [plain_name $macro]
        }
    }
    verdict [expr {$worst <= $bist_max_distance}] \
        [format "bist %s: farthest collar %.1f um from its controller (%s, at most %.0f)" $group $worst \
            $worst_macro $bist_max_distance]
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
