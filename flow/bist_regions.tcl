# Each macro's collar is fenced into the strip of its pin channel that the keep-outs leave open,
# so that the mux stands in front of the pins and the compare logic beside them. Each BIST
# controller is held to a small region where its farthest collar strip is nearest, since the
# limit is on the farthest collar cell. The placer keeps other cells out of both kinds of
# region, so they are kept small.
set block [ord::get_db_block]
set roles [find_macro_roles]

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

# collar fences
set macros {}
foreach {group controller group_roles lanes} $bist_groups {
    lappend macros {*}[group_macros $roles $group_roles $lanes]
}
set collars [collar_cells $macros]
set strips [dict create]
set fenced [dict create]
foreach macro $macros {
    set strip [collar_strip $macro]
    dict set strips $macro $strip
    set region [odb::dbRegion_create $block "collar_[regsub -all {[^A-Za-z0-9]+} [plain_name $macro] _]"]
    odb::dbBox_create $region {*}[lmap value $strip {dbu $value}]
    set area 0.0
    set members 0
    dict for {inst kind} [dict get $collars $macro] {
        if {[dict exists $fenced $inst]} {
            continue
        }
        dict set fenced $inst 1
        $region addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr members
    }
    lassign $strip x0 y0 x1 y1
    set fill [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    if {$members == 0 || $fill > 50.0} {
        error [format "collar of %s: %d cells fill %.1f %% of its strip" [plain_name $macro] $members $fill]
    }
    puts [format "collar region %-55s %4d cells, %5.1f um2, %4.1f %% of %.2f %.2f %.2f %.2f" \
        [plain_name $macro] $members $area $fill {*}$strip]
}

# controller regions
set blocked [dict values $strips]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [halo_box $inst]
    }
}
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set half [expr {$bist_region_size / 2}]
foreach {group controller group_roles lanes} $bist_groups {
    set corners {}
    foreach macro [group_macros $roles $group_roles $lanes] {
        lassign [dict get $strips $macro] x0 y0 x1 y1
        lappend corners [list $x0 $y0] [list $x0 $y1] [list $x1 $y0] [list $x1 $y1]
    }
    if {[llength $corners] == 0} {
        continue
    }

    set best ""
    lassign $core_box cx0 cy0 cx1 cy1
    for {set x [expr {$cx0 + $half}]} {$x <= $cx1 - $half} {set x [expr {$x + 1.08}]} {
        for {set y [expr {$cy0 + $half}]} {$y <= $cy1 - $half} {set y [expr {$y + 1.08}]} {
            set reach 0.0
            foreach corner $corners {
                lassign $corner px py
                set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
            }
            if {$best ne "" && $reach >= [lindex $best 0]} {
                continue
            }
            set trial [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            if {![overlaps_any $trial $blocked]} {
                set best [list $reach $trial]
            }
        }
    }
    if {$best eq ""} {
        error "no free room for the BIST controller of $group"
    }
    lassign $best reach box
    lappend blocked $box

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
    puts [format "bist region %-10s %d cells in %.1f %.1f %.1f %.1f, farthest strip corner %.1f um" \
        $group $members {*}$box $reach]
}
