source flow/settings.tcl
source flow/query.tcl
source flow/clock_slew.tcl
set_thread_count $::env(PNR_THREADS)

# routed design, timed on extracted parasitics
read_db $::env(STAGE_IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $rc_script
hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
remove_fillers

# nets with router markers are routed again first, since extraction refuses a layout with shorts
set route_drc [file join [file dirname $report_dir] route drc.rpt]
set marked [dict create]
if {[file exists $route_drc]} {
    set drc_file [open $route_drc]
    foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc_file]] {
        foreach source $names {
            if {[string match net:* $source]} {
                set net [$block findNet [string range $source 4 end]]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set marked [$net getName] $net
                }
            }
        }
    }
    close $drc_file
}
if {[dict size $marked]} {
    puts "eco: [dict size $marked] nets with router markers to route again"
    global_route -start_incremental
    dict for {name net} $marked {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set marked_count -1
    for {set call 0} {$call < 3 && $marked_count != 0} {incr call} {
        detailed_route -output_drc $report_dir/drc_marked.rpt -verbose 1
        set drc_file [open $report_dir/drc_marked.rpt]
        set marked_count [regexp -all -line {^violation type} [read $drc_file]]
        close $drc_file
    }
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $report_dir/routed.spef
read_spef $report_dir/routed.spef
set routed_slack [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts [format "routed, before the ECO: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" {*}$routed_slack]

foreach round {1 2 3} {
    # cells as they stand, to find what the repair touches
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # repair on the routed design
    # Setup is repaired again after hold, because hold buffers on the BIST paths into the
    # macros also lengthen their setup paths.
    global_route -start_incremental

    # long loads of the routed clock tree
    # The tree is built from placement estimates, and a trunk that the router takes round a crowded
    # edge can come out far over the slew limit (R24: 76.5 ps at SS on a net routed 153 um for
    # loads 53 and 98 um away; R24b: 124.8 ps). Each clock-tree load within clock_slew_guard of
    # the limit on the extracted tree, and farther than clock_eco_span from its driver, gets a
    # buffer halfway, ahead of the repair, so that timing is repaired with the new branch. A
    # BUFx16f came out at 73.6 ps on loads 30 to 36 um away (R24e), so the span is 20 um.
    set clock_slew_guard 4.0
    set clock_eco_span 20
    set scratch $report_dir/clock_slew_routed.txt
    report_check_types -max_slew -corner slow -max_count 10000000 -digits 1 > $scratch
    set checks_file [open $scratch]
    set slow_pins [dict create]
    set slow_limits [dict create]
    while {[gets $checks_file line] >= 0} {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]
            && $slew >= $limit - $clock_slew_guard} {
            dict set slow_pins [string map {\\ {}} $pin] $slew
            dict set slow_limits [string map {\\ {}} $pin] [list $slew $limit]
        }
    }
    close $checks_file
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [centre_of $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $slow_pins [string map {\\ {}} $pin]]} {
                continue
            }
            lassign [centre_of [$iterm getInst]] x y
            set span [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {$span > $clock_eco_span} {
                lappend far [list $pin [microns [expr {($x + $driver_x) / 2}]] [microns [expr {($y + $driver_y) / 2}]]]
                puts [format "eco: clock load %s at %.1f ps, %.1f um from its driver" $pin \
                    [dict get $slow_pins [string map {\\ {}} $pin]] $span]
            }
        }
    }
    foreach entry $far {
        lassign $entry pin x y
        insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name clock_eco -net_name clock_eco
    }
    foreach net [$block getNets] {
        if {[string match clock_eco* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "eco: [llength $far] long clock-tree loads buffered"

    # wide wires for data nets that a round left over their slew limit
    # A repair buffer can sit across a standing macro from its load, and the router then takes
    # the net round the crowded top edge (R24j: a BUFx24 35 um from its load, routed 291 um, at
    # 487 ps against 320 ps through two rounds). From the second round such a net is routed
    # again at twice the width and spacing, which halves its resistance.
    set wide_nets [dict create]
    if {$round > 1} {
        set wide_rule [$block findNonDefaultRule clock_trunk]
        if {$wide_rule eq "NULL"} {
            error "eco: no rule clock_trunk for wide wires"
        }
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[dict exists $slow_limits $pin] && [lindex [dict get $slow_limits $pin] 0] > [lindex [dict get $slow_limits $pin] 1]} {
                    $net setNonDefaultRule $wide_rule
                    dict set wide_nets [$net getName] $net
                    puts "eco: data net [$net getName] at [lindex [dict get $slow_limits $pin] 0] ps on $pin routed wide"
                    break
                }
            }
        }
    }
    repair_each_mode -setup -setup_margin $eco_setup_margin
    unset_case_analysis [get_ports $scan_enable_port]
    check_hold_across $shift_clocks
    hold_on_reset_ports
    unset_case_analysis [get_ports $collar_select_port]
    repair_design -slew_margin $slew_margin
    repair_each_mode -hold -hold_margin $eco_hold_margin
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    repair_each_mode -setup -setup_margin $eco_setup_margin
    # the setup repair can leave a new long wire behind a small driver (R15: 452 ps at
    # rebuffer13951/A against 320 ps), so the limits are repaired once more with every
    # test input free
    unset_case_analysis [get_ports $scan_enable_port]
    unset_case_analysis [get_ports $test_mode_port]
    unset_case_analysis [get_ports $collar_select_port]
    repair_design -slew_margin $slew_margin
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    # clock-tree slew on the routed tree
    # A routed net of the tree can come out a few ps over its estimate, most often a net above
    # the leaves that also feeds macro clock buffers. Its driver goes one size up where a pin of
    # the net is within clock_slew_guard of the limit at the slow corner.
    set clock_buffer_next {
        BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    }
    set tree_pins [dict create]
    foreach row [clock_tree_pins] {
        dict set tree_pins [lindex $row 2] 1
    }
    set scratch $report_dir/clock_slew_checks.txt
    report_check_types -max_slew -corner slow -max_count 10000000 -digits 1 > $scratch
    set checks_file [open $scratch]
    set drivers [dict create]
    while {[gets $checks_file line] >= 0} {
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
            continue
        }
        if {![dict exists $tree_pins $pin] || $slew < $limit - $clock_slew_guard} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            dict set drivers [get_full_name [get_property $driver instance]] $slew
        }
    }
    close $checks_file
    set upsized 0
    dict for {name slew} $drivers {
        set cell [get_property [get_cells $name] ref_name]
        if {[dict exists $clock_buffer_next $cell]} {
            replace_cell [get_cells $name] [dict get $clock_buffer_next $cell]
            puts "eco: clock driver $name $cell to [dict get $clock_buffer_next $cell], a load at $slew ps"
            incr upsized
        }
    }
    puts "eco: $upsized clock-tree drivers one size up"
    detailed_placement

    # wires of every net on a new, resized or moved cell are taken out and routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set touched [dict merge $touched $wide_nets]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set drc_file [open $report_dir/drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file

    if {$round == 3} {
        break
    }

    # another round where the rerouted design still misses
    # The repair works on estimates for the nets it changes, and a slew buffer that the router
    # then takes the long way can leave a path short (R24c: -59.6 ps at SS into a lane's
    # staging macro through two BUFx2 at 417 and 113 ps of slew), so the repair runs again on
    # the extracted round, at most three rounds in all.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $report_dir/round$round.spef
    read_spef $report_dir/round$round.spef
    report_check_types -max_slew -max_capacitance -corner slow -max_count 10000000 -digits 1 \
        > $report_dir/limits_round$round.txt
    set checks_file [open $report_dir/limits_round$round.txt]
    set limits_over [regexp -all -line {\(VIOLATED\)$} [read $checks_file]]
    close $checks_file
    set round_slack [list [worst_slack -max] [worst_slack -min]]
    puts [format "eco: round %d leaves setup WNS %.1f ps, hold WNS %.1f ps, %d slew or load limits over" \
        $round {*}$round_slack $limits_over]
    if {[lindex $round_slack 0] >= 0 && [lindex $round_slack 1] >= 0 && $limits_over == 0} {
        break
    }
}

# collar cells beyond reach of their controller
# The placement moves collar cells that their fence left out into their strips, and the ECO
# repeats it on the routed layout for any that its repair took away, routing their nets again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set moved [far_collar_moves $collar_move_margin]
puts "eco: [llength $moved] collar cells to move into their strips"
if {[llength $moved] > 0} {
    global_route -start_incremental
    apply_collar_moves $moved
    set moved [lmap move $moved {lindex $move 0}]
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict get $before [$inst getName]] eq [$inst getLocation] && $inst ni $moved} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again after the collar moves"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set drc_file [open $report_dir/drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
}

# fillers
filler_placement $filler_cells
global_connect
check_placement

# database
write_stage

# figures in the functional view
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $report_dir/eco.spef
read_spef $report_dir/eco.spef
source flow/stage_report.tcl
set report [open $report_dir/eco.txt a]
puts $report "detailed route: $drc_count violations"
close $report
