source flow/settings.tcl
source flow/query.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures 0
set listed_failures 0
set report [open $report_dir/check_floorplan.txt w]
proc verdict {ok what {key ""}} {
    global failures listed_failures report pending_keys
    set line "[expr {$ok ? {pass} : {FAIL}}] $what"
    if {!$ok && $key ne "" && $key in $pending_keys} {
        append line " (listed in signoff/pending as $key)"
        incr listed_failures
    } elseif {!$ok} {
        incr failures
    }
    puts $report $line
    puts $line
}

# a miss counts as open, not failed, only under its own key in the pending list
set pending_keys {}
set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_path]} {
    set pending_file [open $pending_path]
    while {[gets $pending_file line] >= 0} {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
            lappend pending_keys $key
        }
    }
    close $pending_file
}

# outline: core height from the tallest macro with its closed halos, core width from the
# utilization target as the floorplan derived it, long edges north and south
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_file $pnr_dir/outline.tcl
verdict [file exists $outline_file] "regions of the floorplan in $outline_file"
if {![file exists $outline_file]} {
    close $report
    puts "check_floorplan: no regions to check against"
    exit 1
}
source $outline_file
set tallest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tallest [expr {max($tallest, [microns [[$inst getMaster] getHeight]])}]
    }
}
set height [expr {ceil(($tallest + 2 * $halo_closed) / $row_height - 1e-6) * $row_height}]
verdict [expr {abs([microns [$core dy]] - $height) < 0.01}] \
    [format "core height %.2f um, %.2f um macro with its halos on the rows (%.2f um)" \
        [microns [$core dy]] $tallest $height]
verdict [expr {abs([microns [$core dx]] - $core_width) < 0.01 && abs([microns [$core dy]] - $core_height) < 0.01}] \
    [format "core %.2f x %.2f um as the floorplan derived it" [microns [$core dx]] [microns [$core dy]]]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$ratio > 1.0}] [format "outline %.2f x %.2f um, aspect %.2f, long edges north and south" \
    [microns [$die dx]] [microns [$die dy]] $ratio]
verdict [expr {abs($ratio - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "outline aspect %.2f:1 against the specification's %.0f:1 (within %.0f %%)" \
        $ratio $target_aspect [expr {100 * $aspect_tolerance}]] floorplan_outline

# utilization against the area left by macros and halos
set figures [utilization_figures]
set utilization [dict get $figures utilization]
if {$::env(CHECK_STAGE) eq "floorplan"} {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "utilization %.1f %% of %.1f um2 left by macros and halos (target %.1f +- %.1f)" \
            $utilization [dict get $figures free_area] $target_utilization $utilization_tolerance]
    set needed [expr {([dict get $figures halo_area] + [dict get $figures cell_area] * 100.0 / $target_utilization) / $height}]
    set width [expr {ceil($needed / $width_step - 1e-6) * $width_step}]
    verdict [expr {abs([microns [$core dx]] - $width) <= $width_step + 0.01}] \
        [format "core width %.2f um, %.2f um from the cells and halos at %.0f %% (one %.2f um step allowed)" \
            [microns [$core dx]] $width $target_utilization $width_step] floorplan_core_width
} elseif {$::env(CHECK_STAGE) eq "place"} {
    verdict [expr {$utilization <= $placed_utilization_max}] \
        [format "utilization %.1f %% after placement (at most %.1f)" $utilization $placed_utilization_max]
} else {
    # the ceiling is a placement density rule, so the final layout's figure is only reported
    puts $report [format "note utilization %.1f %% in the final layout, with the clock tree and repair buffers" $utilization]
}

# macros: role, region, orientation and the channel in front of the pins
set roles [find_macro_roles]
set lanes [macros_by_lane $roles entry_buffer]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set boxes $inst [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set core_x0 [microns [$core xMin]]
foreach {role master pattern region} $macro_roles {
    foreach inst [dict get $roles $role] {
        set name [plain_name $inst]
        lassign [dict get $boxes $inst] x0 y0 x1 y1
        set left [expr {$core_x0 + $region_left($region)}]
        set right [expr {$left + $region_length($region)}]
        verdict [expr {$x0 >= $left - 0.01 && $x1 <= $right + 0.01}] \
            [format "%s (%s) inside the %s region, x %.2f to %.2f" $name $role $region $x0 $x1]
        set edge [pin_edge $inst]
        set orient [$inst getOrient]
        verdict [expr {$orient in {R0 MY}}] "$name stands ($orient)"
        if {$master in $lying_masters} {
            verdict [expr {($x1 - $x0) > ($y1 - $y0)}] \
                [format "%s lies along the long axis, as the specification asks (%.2f x %.2f um, %s)" \
                    $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $orient] floorplan_lying_macros
        }
        set reach [expr {$channel / 2}]
        switch $edge {
            west  { set front [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
            east  { set front [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
            south { set front [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
            north { set front [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
        }
        lassign $front fx0 fy0 fx1 fy1
        set clear 1
        dict for {other box} $boxes {
            lassign $box ox0 oy0 ox1 oy1
            if {$other ne $inst && $fx0 < $ox1 - 0.01 && $ox0 < $fx1 - 0.01 && $fy0 < $oy1 - 0.01 && $oy0 < $fy1 - 0.01} {
                set clear 0
            }
        }
        set inside [expr {$fx0 >= [microns [$core xMin]] - 0.01 && $fx1 <= [microns [$core xMax]] + 0.01 \
            && $fy0 >= [microns [$core yMin]] - 0.01 && $fy1 <= [microns [$core yMax]] + 0.01}]
        verdict [expr {$clear && $inside}] "$name pins face $edge into a free channel of $reach um"
    }
}

# each lane's entry buffers face each other across their own channel
dict for {lane pair} $lanes {
    lassign $pair low high
    lassign [dict get $boxes $low] lx0 ly0 lx1 ly1
    lassign [dict get $boxes $high] hx0 hy0 hx1 hy1
    verdict [expr {[pin_edge $low] eq "east" && [pin_edge $high] eq "west" && abs(($hx0 - $lx1) - $channel) < 0.1}] \
        [format "lane %d entry buffers face each other across %.2f um" $lane [expr {$hx0 - $lx1}]]
}

# keep-outs: rows stay a closed halo away from every macro, and a soft blockage covers each pin channel
set row_faults 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [microns [$box xMin]]
    set ry0 [microns [$box yMin]]
    set rx1 [microns [$box xMax]]
    set ry1 [microns [$box yMax]]
    dict for {inst macro} $boxes {
        lassign $macro x0 y0 x1 y1
        set margin [expr {$halo_closed - 0.01}]
        if {$rx0 < $x1 + $margin && $x0 - $margin < $rx1 && $ry0 < $y1 + $margin && $y0 - $margin < $ry1} {
            incr row_faults
        }
    }
}
verdict [expr {$row_faults == 0}] "no row within $halo_closed um of a macro ($row_faults found)"
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set uncovered 0
dict for {inst macro} $boxes {
    lassign $macro x0 y0 x1 y1
    set reach [expr {$channel / 2}]
    switch [pin_edge $inst] {
        west  { set probe [list [expr {$x0 - $reach / 2}] [expr {($y0 + $y1) / 2}]] }
        east  { set probe [list [expr {$x1 + $reach / 2}] [expr {($y0 + $y1) / 2}]] }
        south { set probe [list [expr {($x0 + $x1) / 2}] [expr {$y0 - $reach / 2}]] }
        north { set probe [list [expr {($x0 + $x1) / 2}] [expr {$y1 + $reach / 2}]] }
    }
    lassign $probe px py
    set covered 0
    foreach box $soft {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $px && $px <= $bx1 && $by0 <= $py && $py <= $by1} {
            set covered 1
        }
    }
    if {!$covered} {
        incr uncovered
    }
}
verdict [expr {$uncovered == 0}] "a soft blockage covers every pin channel ($uncovered without)"

# pins: edge and layer of every port
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set side [dict create]
foreach edge {north south west} {
    foreach {region patterns} $pin_groups($edge) {
        foreach pattern $patterns {
            dict set side $pattern $edge
        }
    }
}
set pin_faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    set box [$bterm getBBox]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {[$box yMax] == $die_y1} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == $die_x1} {
        set edge east
    } else {
        set edge inside
    }
    if {$name eq $clock_port} {
        set middle [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_x1 / 2.0)}]
        if {$edge ne "north" || [microns $middle] > 0.05 * [microns $die_x1]} {
            lappend pin_faults "$name at $edge"
        }
    } elseif {![dict exists $side $base] || [dict get $side $base] ne $edge} {
        lappend pin_faults "$name at $edge"
    }
    foreach layer $layers {
        if {$layer ni {M4 M5 M6 M7}} {
            lappend pin_faults "$name on $layer"
        }
    }
}
verdict [expr {[llength $pin_faults] == 0}] "every port on its edge and on M4 to M7 ([llength $pin_faults] faults: [lrange $pin_faults 0 5])"

# routing layers: signals up to M7, M8 and M9 carry the supply mesh with its pins on M9
verdict [expr {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] 1] eq "M7"}] \
    "signal routing ends at $top_signal_layer ($signal_layers)"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend pins [[$shape getTechLayer] getName]
            }
        }
    }
    verdict [expr {"M8" in $layers && "M9" in $layers && "M9" in $pins}] \
        "$net_name mesh on M8 and M9 with pins on M9 (pins on [lsort -unique $pins])"
}

# scan chains, traced through the netlist from scan_in to scan_out
if {[file exists $::env(CHECK_CHAINS)] && $::env(CHECK_STAGE) ne "floorplan"} {
    set listed [dict create]
    set chain_file [open $::env(CHECK_CHAINS)]
    while {[gets $chain_file line] >= 0} {
        lassign $line chain position kind name clock
        dict lappend listed $chain $name
    }
    close $chain_file
    set stages [synchronizer_stages $async_ports]
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set traced {}
        set scan_cells 0
        set clock ""
        set last ""
        while {1} {
            set next ""
            foreach load [loads_through_buffers $net] {
                lassign $load kind object
                if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                    set next done
                } elseif {$kind eq "pin" && [[$object getMTerm] getName] in {SI D}} {
                    set inst [$object getInst]
                    set master [[$inst getMaster] getName]
                    if {[[$object getMTerm] getName] eq "SI" || [string match DLL* $master]} {
                        set next $inst
                    }
                }
            }
            if {$next eq "done" || $next eq "" || [llength $traced] > 100000} {
                break
            }
            lappend traced [plain_name $next]
            if {[is_scan_cell $next]} {
                incr scan_cells
                set cell_clock [clock_source [$next findITerm CLK]]
                if {$clock ne "" && $cell_clock ne $clock && ![string match DLL* [[$last getMaster] getName]]} {
                    lappend chain_faults "chain $chain mixes $clock and $cell_clock at [plain_name $next] without a lockup latch"
                }
                set clock $cell_clock
                set net [[$next findITerm QN] getNet]
            } else {
                set net [[$next findITerm Q] getNet]
            }
            set last $next
        }
        if {$next ne "done"} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\] after [llength $traced] cells"
        }
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne $traced} {
            lappend chain_faults "chain $chain differs from the chain file"
        }
        if {$last ne "" && [dict exists $stages $last]} {
            lappend chain_faults "chain $chain ends on the synchronizer first stage [plain_name $last]"
        }
        lappend lengths $scan_cells
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict [expr {[llength $chain_faults] == 0}] "$scan_chains chains traced from scan_in to scan_out ([lrange $chain_faults 0 3])"
    verdict [expr {$longest <= (1.0 + $scan_balance) * $shortest}] \
        "chains balanced within [expr {round(100 * $scan_balance)}] % ($shortest to $longest cells)"
    set flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    verdict [expr {[tcl::mathop::+ {*}$lengths] == $flops}] "every flop on a chain ([tcl::mathop::+ {*}$lengths] of $flops)"
} elseif {$::env(CHECK_STAGE) ne "floorplan"} {
    verdict 0 "no chain file $::env(CHECK_CHAINS)"
}

# BIST collars against their controllers
if {$::env(CHECK_STAGE) ne "floorplan"} {
    foreach {group controller group_roles lane_list} $bist_groups {
        set macros [group_macros $roles $group_roles $lane_list]
        if {[llength $macros] == 0} {
            continue
        }
        set farthest [collar_distance $controller $macros]
        if {$farthest eq ""} {
            verdict 0 "bist $group: no cells of $controller"
            continue
        }
        lassign $farthest distance cell macro
        verdict [expr {$distance <= $bist_max_distance}] \
            [format "bist %s: farthest collar cell %.1f um from its controller (at most %.0f), %s of %s" \
                $group $distance $bist_max_distance $cell $macro]
    }
}

close $report
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed, $listed_failures more listed in signoff/pending"
    exit 1
}
if {$listed_failures > 0} {
    puts "check_floorplan: no unlisted failure, $listed_failures checks failed that signoff/pending lists"
} else {
    puts "check_floorplan: all checks passed"
}
