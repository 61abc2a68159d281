proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# macros by role, from their master and their place in the hierarchy
proc find_macro_roles {} {
    global macro_roles
    set block [ord::get_db_block]
    set roles [dict create]
    set unknown {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set name [plain_name $inst]
        set found ""
        foreach {role role_master pattern region} $macro_roles {
            if {$master eq $role_master && [regexp -nocase $pattern $name]} {
                set found $role
                break
            }
        }
        if {$found eq ""} {
            lappend unknown "$name ($master)"
        } else {
            dict lappend roles $found $inst
        }
    }
    if {[llength $unknown] > 0} {
        error "macros without a role: [join $unknown {, }]"
    }
    dict for {role insts} $roles {
        set named [lmap inst $insts {list [plain_name $inst] $inst}]
        dict set roles $role [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
    }
    return $roles
}

proc lane_of {inst} {
    if {![regexp -nocase {lane[^0-9]*([0-9]+)} [plain_name $inst] -> lane]} {
        error "no lane number in [plain_name $inst]"
    }
    return $lane
}

# lanes: lane number -> list of that lane's macros of one role, low half first
proc macros_by_lane {roles role} {
    set lanes [dict create]
    foreach inst [dict get $roles $role] {
        dict lappend lanes [lane_of $inst] $inst
    }
    dict for {lane insts} $lanes {
        set low {}
        set high {}
        foreach inst $insts {
            if {[regexp -nocase {high|_hi\M} [plain_name $inst]]} {
                lappend high $inst
            } else {
                lappend low $inst
            }
        }
        dict set lanes $lane [concat $low $high]
    }
    return [lsort -integer -stride 2 -index 0 $lanes]
}

# the edge of a placed macro that carries its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set count [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set shape [$iterm getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set distances [dict create \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr count $nearest
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0
}

# the clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            set pin [[$input getMTerm] getName]
            if {$pin in {A CLK}} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# area of a union of rectangles {x0 y0 x1 y1}, by cutting the plane at every edge
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# a macro with its halo (closed edges and pin edge), clipped to the core, in microns
proc halo_box {inst} {
    global halo_closed channel
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    set west $halo_closed
    set east $halo_closed
    set south $halo_closed
    set north $halo_closed
    set [pin_edge $inst] [expr {$channel / 2}]
    list \
        [expr {max([microns [$core xMin]], [microns [$box xMin]] - $west)}] \
        [expr {max([microns [$core yMin]], [microns [$box yMin]] - $south)}] \
        [expr {min([microns [$core xMax]], [microns [$box xMax]] + $east)}] \
        [expr {min([microns [$core yMax]], [microns [$box yMax]] + $north)}]
}

# a planned standing macro with its halo, clipped to the rows of the core, in microns
proc planned_halo {inst x y facing core_height} {
    global halo_closed channel
    set master [$inst getMaster]
    set west $halo_closed
    set east $halo_closed
    set $facing [expr {$channel / 2}]
    list [expr {$x - $west}] [expr {max(0.0, $y - $halo_closed)}] \
        [expr {$x + [microns [$master getWidth]] + $east}] \
        [expr {min($core_height, $y + [microns [$master getHeight]] + $halo_closed)}]
}

proc is_physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
        || [string match DECAP* [$master getName]]}
}

# utilization of the area that the macros and their halos leave, in percent
proc utilization_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set boxes {}
    set macro_area 0.0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend boxes [halo_box $inst]
            set macro_area [expr {$macro_area + $area}]
        } elseif {[is_physical_only $master]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set halo_area [union_area $boxes]
    set free_area [expr {$core_area - $halo_area}]
    dict create core_area $core_area macro_area $macro_area halo_area $halo_area \
        free_area $free_area cell_area $cell_area tap_area $tap_area \
        utilization [expr {100.0 * $cell_area / $free_area}]
}

# standard-cell area of the netlist and what the scan swap adds to it, in microns
proc logic_area {} {
    global scan_twin
    set db [ord::get_db]
    set cells 0.0
    set swap 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $master]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cells [expr {$cells + $area}]
        if {![regexp {^([A-Z0-9]+x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} {
            continue
        }
        set index [lsearch -exact $scan_twin $kind]
        if {$index < 0 || $index % 2 != 0} {
            continue
        }
        set twin [$db findMaster "[lindex $scan_twin [expr {$index + 1}]]_ASAP7_75t_$vt"]
        set swap [expr {$swap + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
        incr flops
    }
    dict create cells $cells scan_swap $swap flops $flops
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7} [[$inst getMaster] getName]
}

# the driver of a net, seen through buffers and inverters: {port NAME}, {pin ITERM} or {}
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![is_buffer [$driver getInst]]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# the loads of a net, seen through buffers and inverters: {pin ITERM} and {port NAME}
proc loads_through_buffers {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set loads [concat $loads [loads_through_buffers [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

proc is_scan_cell {inst} {
    expr {[$inst findITerm SI] ne "NULL"}
}

# A synchronizer's first stage takes its D from the other clock or from an asynchronous
# port. Its second stage is the one flop of its own clock that its output feeds, or none.
proc synchronizer_stages {async_ports} {
    set stages [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_cell $inst]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        lassign [driver_through_buffers [[$inst findITerm D] getNet]] kind source
        if {$kind eq "port"} {
            if {$source ni $async_ports} {
                continue
            }
        } elseif {$kind eq "pin"} {
            set from [$source getInst]
            if {![is_scan_cell $from] || [clock_source [$from findITerm CLK]] eq $clock} {
                continue
            }
        } else {
            continue
        }
        set second ""
        set loads [loads_through_buffers [[$inst findITerm QN] getNet]]
        if {[llength $loads] == 1} {
            lassign [lindex $loads 0] kind load
            if {$kind eq "pin" && [[$load getMTerm] getName] eq "D"} {
                set candidate [$load getInst]
                if {[is_scan_cell $candidate] && [clock_source [$candidate findITerm CLK]] eq $clock} {
                    set second $candidate
                }
            }
        }
        dict set stages $inst $second
    }
    return $stages
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The cells of each macro's BIST collar, by macro: the wrapper's own registers, the logic in
# front of their data inputs (the read compare and the fail flag), and the driver of every
# macro input with the buffers between. The cone search stops at buffers, registers, ties,
# macros and ports, so that broadcast repeaters and the controller's own cells are left out.
proc collar_cells {macros} {
    global macro_clock_pins
    set prefixes [dict create]
    foreach macro $macros {
        dict set prefixes "[file rootname [plain_name $macro]]." $macro
    }
    set registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
            continue
        }
        set name [plain_name $inst]
        set dot [string length $name]
        while {[set dot [string last . $name [expr {$dot - 1}]]] > 0} {
            set prefix [string range $name 0 $dot]
            if {[dict exists $prefixes $prefix]} {
                dict lappend registers [dict get $prefixes $prefix] $inst
                break
            }
        }
    }

    set collars [dict create]
    foreach macro $macros {
        set cells [dict create]
        set front {}
        if {[dict exists $registers $macro]} {
            foreach inst [dict get $registers $macro] {
                dict set cells $inst register
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
                        lappend front [$iterm getNet]
                    }
                }
            }
        }
        for {set depth 0} {$depth < 24 && [llength $front] > 0} {incr depth} {
            set next {}
            foreach net $front {
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[dict exists $cells $inst] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"
                        || [is_buffer $inst] || [string match TIE* [$master getName]]} {
                        continue
                    }
                    dict set cells $inst compare
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set front $next
        }
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"
                || [[$iterm getMTerm] getName] in $macro_clock_pins} {
                continue
            }
            # buffers count only behind a driving cell, not on a port's or a tie's net
            set net [$iterm getNet]
            set buffers {}
            for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
                set driver ""
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver [$pin getInst]
                    }
                }
                if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
                    break
                }
                if {![is_buffer $driver]} {
                    if {![dict exists $cells $driver]} {
                        dict set cells $driver mux
                    }
                    foreach buffer $buffers {
                        dict set cells $buffer buffer
                    }
                    break
                }
                lappend buffers $driver
                set net [[$driver findITerm A] getNet]
            }
        }
        dict set collars $macro $cells
    }
    return $collars
}

# Collar cells farther than the limit less a margin from their controller, each with the point of
# its collar's strip nearest to where it stands: {inst region x y}. A fence is drawn from the
# cells that the collar query finds before placement, and the query stops at buffers and
# inverters, so compare logic behind an inverter pair that repair later removes is left out
# (R24: nine OR gates of CQ context bank 3's read compare, 156.5 um from their controller).
proc far_collar_moves {margin} {
    global bist_groups bist_max_distance
    set block [ord::get_db_block]
    set roles [find_macro_roles]
    set moves {}
    foreach {group controller group_roles lane_list} $bist_groups {
        set macros [group_macros $roles $group_roles $lane_list]
        if {[llength $macros] == 0} {
            continue
        }
        lassign [controller_centre $controller] centre_x centre_y
        dict for {macro cells} [collar_cells $macros] {
            set region [$block findRegion "collar_[regsub -all {[^A-Za-z0-9]+} [plain_name $macro] _]"]
            if {$region eq "NULL"} {
                error "no collar region for [plain_name $macro]"
            }
            set box [lindex [$region getBoundaries] 0]
            dict for {inst kind} $cells {
                lassign [centre_of $inst] x y
                if {[microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]] <= $bist_max_distance - $margin} {
                    continue
                }
                set master [$inst getMaster]
                lassign [$inst getLocation] at_x at_y
                set to_x [expr {min(max($at_x, [$box xMin]), [$box xMax] - [$master getWidth])}]
                set to_y [expr {min(max($at_y, [$box yMin]), [$box yMax] - [$master getHeight])}]
                puts [format "collar cell %s (%s) of %s at (%.1f, %.1f) goes into its strip" \
                    [plain_name $inst] $kind [plain_name $macro] [microns $x] [microns $y]]
                lappend moves [list $inst $region $to_x $to_y]
            }
        }
    }
    return $moves
}

# the moves above, each cell joining its strip's region
proc apply_collar_moves {moves} {
    foreach move $moves {
        lassign $move inst region to_x to_y
        $inst setLocation $to_x $to_y
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
        }
    }
}

# the macros of one BIST group
proc group_macros {roles group_roles lanes} {
    set macros {}
    foreach role $group_roles {
        foreach inst [dict get $roles $role] {
            if {[llength $lanes] == 0 || [lane_of $inst] in $lanes} {
                lappend macros $inst
            }
        }
    }
    return $macros
}

# The part of the pin channel that holds a macro's collar, in microns: the outer strip of its
# half channel. Where the half channel must stay free, the strip beyond it, or where another
# macro stands there, a box at the channel's mouth by the end of the pins nearest the core's
# middle row.
proc collar_strip {inst} {
    global channel collar_strip_width hard_channel_masters halo_closed
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set edge [pin_edge $inst]
    set half [expr {$channel / 2}]
    if {[[$inst getMaster] getName] ni $hard_channel_masters} {
        set near [expr {$half - $collar_strip_width}]
        set far $half
    } else {
        set near $half
        set far [expr {$half + $collar_strip_width}]
    }
    switch $edge {
        west  { set strip [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1] }
        east  { set strip [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1] }
        south { set strip [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]] }
        north { set strip [list $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]] }
    }
    if {[[$inst getMaster] getName] ni $hard_channel_masters || ![overlaps_macro $strip $inst]} {
        return $strip
    }

    set depth [expr {$halo_closed + 2 * $collar_strip_width}]
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
    switch $edge {
        west  { set span [list [expr {$x0 - $half}] $x0] }
        east  { set span [list $x1 [expr {$x1 + $half}]] }
        default { error "no collar room for [plain_name $inst] on its $edge edge" }
    }
    lassign $span a b
    set below [list $a [expr {$y0 - $depth}] $b [expr {$y0 - $halo_closed}]]
    set above [list $a [expr {$y1 + $halo_closed}] $b [expr {$y1 + $depth}]]
    set order [expr {abs($y0 - $middle) < abs($y1 - $middle) ? [list $below $above] : [list $above $below]}]
    foreach candidate $order {
        if {![overlaps_macro $candidate $inst]} {
            return $candidate
        }
    }
    error "no collar room for [plain_name $inst]"
}

# whether a box in microns meets another macro with its halo
proc overlaps_macro {box self} {
    lassign $box x0 y0 x1 y1
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $self || ![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [halo_box $inst] a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# the middle of a controller's cells in dbu, or {} without cells
proc controller_centre {controller} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$controller." [plain_name $inst]] == 0} {
            lassign [centre_of $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# the farthest collar cell of a group from the middle of its controller, Manhattan:
# {microns cell macro kind}, or {} without controller cells
proc collar_distance {controller macros} {
    set centre [controller_centre $controller]
    if {$centre eq ""} {
        return {}
    }
    lassign $centre centre_x centre_y
    set worst [list 0.0 - - -]
    dict for {macro cells} [collar_cells $macros] {
        dict for {inst kind} $cells {
            lassign [centre_of $inst] x y
            set distance [microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance [plain_name $inst] [plain_name $macro] $kind]
            }
        }
    }
    return $worst
}

# the stage's database and its DEF, written under a temporary name and renamed once complete
proc write_stage {} {
    set stage_out $::env(STAGE_OUT)
    set partial [file rootname $stage_out].partial
    write_db $partial.odb
    write_def $partial.def
    file rename -force $partial.def [file rootname $stage_out].def
    file rename -force $partial.odb $stage_out
}

# a step of the place-and-route tool's own, kept in the hook folder
proc hook {name} {
    set script $::env(HOOK_DIR)/$name.tcl
    if {[file exists $script]} {
        source $script
        return 1
    }
    return 0
}

# hold on the reset ports as shift mode times them
# In shift mode the reset synchronizers are bypassed and rst_n and hresetn are plain inputs
# at the clocks' mean arrival with no minimum delay, where the functional constraints leave
# them asynchronous with no hold check. The functional view gets the same hold check on them,
# with the test mode free, so that hold repair buffers these paths as well.
proc hold_on_reset_ports {} {
    global async_ports test_mode_port
    unset_case_analysis [get_ports $test_mode_port]
    foreach {port clock} {rst_n clk hresetn hclk} {
        if {$port ni $async_ports} {
            error "hold_on_reset_ports: $port is not among the asynchronous ports"
        }
        unset_path_exceptions -hold -from [get_ports $port]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    }
}

# hold checked between clocks that scan shift runs in phase, where the functional
# constraints cut it
proc check_hold_across {clocks} {
    foreach from $clocks {
        foreach to $clocks {
            if {$from ne $to} {
                unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }
}

# the middle of a clock's register latencies at one corner, in ps; the report is kept
proc clock_latency_middle {clock corner} {
    set file [file join $::report_dir latency_$clock.txt]
    report_clock_latency -clock $clock -corner $corner -digits 1 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $text -> early late]} {
        error "no latency reported for $clock"
    }
    expr {($early + $late) / 2.0}
}

# a timing repair in the BIST and then in the functional view, which differ only in the
# collar select; left free, the select does not give the worse of both. The functional view
# goes last because it holds most of the paths.
proc repair_each_mode {args} {
    global collar_select_port
    foreach value {1 0} {
        set_case_analysis $value [get_ports $collar_select_port]
        repair_timing {*}$args
    }
    set_case_analysis 0 [get_ports $collar_select_port]
}
