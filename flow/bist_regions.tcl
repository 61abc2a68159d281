# Each BIST controller is held to a small region at the middle of its group's collars, which
# sit in the pin channels of its macros. Where that middle falls on a macro, the region
# moves to the nearest free rows. The placer keeps other cells out of such a region, so it
# is kept small.
set block [ord::get_db_block]
set roles [find_macro_roles]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [halo_box $inst]
    }
}

proc overlaps_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# the middle of a macro's pin channel, where its collar is placed
proc collar_point {inst} {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set half [expr {$::channel / 4}]
    switch [pin_edge $inst] {
        west  { list [expr {$x0 - $half}] [expr {($y0 + $y1) / 2}] }
        east  { list [expr {$x1 + $half}] [expr {($y0 + $y1) / 2}] }
        south { list [expr {($x0 + $x1) / 2}] [expr {$y0 - $half}] }
        north { list [expr {($x0 + $x1) / 2}] [expr {$y1 + $half}] }
    }
}

set core [$block getCoreArea]
set half [expr {$bist_region_size / 2}]
foreach {group controller group_roles lanes} $bist_groups {
    set macros [group_macros $roles $group_roles $lanes]
    if {[llength $macros] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $macros {
        lassign [collar_point $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $macros]}]
    set centre_y [expr {$sum_y / [llength $macros]}]

    set candidates {}
    for {set x [microns [$core xMin]]} {$x < [microns [$core xMax]]} {set x [expr {$x + 1.08}]} {
        for {set y [microns [$core yMin]]} {$y < [microns [$core yMax]]} {set y [expr {$y + 1.08}]} {
            lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
        }
    }
    set box ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set trial [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        lassign $trial x0 y0 x1 y1
        if {$x0 < [microns [$core xMin]] || $y0 < [microns [$core yMin]]
            || $x1 > [microns [$core xMax]] || $y1 > [microns [$core yMax]]} {
            continue
        }
        if {![overlaps_any $trial $blocked]} {
            set box $trial
            break
        }
    }
    if {$box eq ""} {
        error "no free room for the BIST controller of $group"
    }

    set region [odb::dbRegion_create $block bist_$group]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string first "$controller." [plain_name $inst]] == 0} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no cells of the BIST controller $controller"
    }
    puts [format "bist region %-10s %d cells in %.1f %.1f %.1f %.1f" $group $members {*}$box]
}
