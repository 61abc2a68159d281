source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# placed design at both corners
read_db $::env(STAGE_IN)
source flow/corners.tcl
read_sdc $::env(SDC_FUNC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs
detailed_placement

# macro clock pins off the tree
# The tree builder would put the macros on a tree of their own and clock them well ahead of
# the registers, so their clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend detached [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $detached] macro clock pins detached"

# hold between the two clocks
# Scan shift drives clk and hclk from one tester clock, so the crossings between them
# get a hold check here, and the tree builder can hold the faster tree back to the other.
check_hold_across $shift_clocks

# register tree
# The router's own builder takes the skew and slew bounds in a hook; the plain command is
# the fallback.
if {![hook cts_tree]} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}
set_propagated_clock [all_clocks]
report_cts -out_file $report_dir/clock_tree.txt

# macro clock pins onto the register tree
# Each macro gets a clock buffer of its own beside its clock pins, fed by a buffer that stands
# beside the driver of the nearest leaf buffer's net and taps that driver's input. The macro
# thus sees the ungated clock through as many stages as the registers. The long wire to the
# macro lies between the two buffers, where it carries one input pin: hung on the tree itself
# it slowed whole leaf nets past the clock-path slew limit.
set parents [dict create]
set by_macro [dict create]
foreach entry $detached {
    lassign $entry iterm root
    dict lappend by_macro [$iterm getInst] $iterm
    dict set roots [$iterm getInst] $root
}
set db [ord::get_db]
set feed_master [$db findMaster $macro_clock_feed]
set buffer_master [$db findMaster $macro_clock_buffer]
set index 0
set direct 0
set feeds [dict create]
dict for {macro iterms} $by_macro {
    set root [dict get $roots $macro]
    if {![dict exists $parents $root]} {
        set found {}
        set nets [list [list $root ""]]
        while {[llength $nets] > 0} {
            lassign [lindex $nets 0] net parent
            set nets [lrange $nets 1 end]
            set driver ""
            set has_register 0
            set next {}
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[$pin isOutputSignal]} {
                    set driver $inst
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
                    set has_register 1
                }
            }
            set buffered [expr {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]}]
            if {$has_register && $buffered} {
                lappend found [list $driver $parent]
            }
            foreach child $next {
                lappend nets [list $child [expr {$buffered ? $driver : ""}]]
            }
        }
        dict set parents $root $found
    }

    # the nearest driver of a leaf net, else the nearest leaf when the leaf net has no buffer above
    # Each feed already on a tap net counts as macro_feed_spread microns more, so that a row of
    # macros spreads its feeds over the nets near by.
    set shape [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set best ""
    set best_cost -1
    foreach pair [dict get $parents $root] {
        lassign $pair leaf parent
        set tap [expr {$parent ne "" ? $parent : $leaf}]
        set tap_net [[$tap findITerm A] getNet]
        lassign [centre_of $tap] x y
        set cost [expr {[microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] \
            + $macro_feed_spread * ([dict exists $feeds $tap_net] ? [dict get $feeds $tap_net] : 0)}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
            set best_is_leaf [expr {$parent eq ""}]
        }
    }
    if {$best eq ""} {
        foreach iterm $iterms {
            $iterm connect $root
        }
        continue
    }

    dict incr feeds [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_${index}_buffer"]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    if {$best_is_leaf} {
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        incr direct
    } else {
        # The net is named apart from its buffer: a SPEF reader takes a net that shares an
        # instance's name for that instance, and loses the net's parasitics.
        set feed_net [odb::dbNet_create $block "macro_feed_$index"]
        $feed_net setSigType CLOCK
        set feed [odb::dbInst_create $block $feed_master "macro_clock_${index}_feed"]
        [$feed findITerm A] connect [[$best findITerm A] getNet]
        [$feed findITerm Y] connect $feed_net
        [$buffer findITerm A] connect $feed_net
        lassign [centre_of $best] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
    }
    incr index
}
puts "clock tree: $index macro clock buffers, [expr {$index - $direct}] of them fed from the level above the leaves"

# long branches
# A load farther than clock_branch_max from the driver of its tree net gets a buffer halfway
# there. The placement estimate put the worst such net at 55 ps at the slow corner, and the
# extraction at 97 ps. A net with one load keeps its wire, since the tree builder sized its
# driver for that load: a buffer on the clk root net put 20 ps on every register. A macro feed
# is the exception, because its buffer was sized here for a tap nearby, and a feed of 150 um
# came out at 72 ps at the macro clock buffer.
set far {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || ($loads < 2 && ![string match macro_feed_* [$net getName]])} {
        continue
    }
    lassign [centre_of $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [centre_of [$iterm getInst]] x y
        if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $clock_branch_max} {
            lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [microns [expr {($x + $driver_x) / 2}]] [microns [expr {($y + $driver_y) / 2}]]]
        }
    }
}
foreach entry $far {
    lassign $entry pin x y
    insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name clock_branch -net_name clock_branch
}
foreach net [$block getNets] {
    if {[string match clock_branch* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts "clock tree: [llength $far] long branches buffered"

# wide wires on long nets above the leaves
# A net that drives only buffers and clock gates, a macro feed among them, and reaches a load
# farther than clock_wide_span from its driver is routed at twice the width and spacing, which
# halves its resistance. On such nets the extraction came out up to 40 ps slower than the
# placement estimate that the tree is built from. Given to every net above the leaves, the
# wide wires crowded the top edge, and a leaf net there took a 150 um detour.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        lappend loads [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
        }
    }
    if {!$trunk || $driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [centre_of $driver] driver_x driver_y
    set span 0.0
    foreach load $loads {
        lassign [centre_of $load] x y
        set span [expr {max($span, [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
    }
    if {$span > $clock_wide_span} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock tree: $trunks long nets above the leaves on wide wires"
global_connect
detailed_placement

# hclk held back to clk
# Scan shift runs both clocks from one tester clock. The hclk tree has a tenth of the
# registers and comes out well ahead of clk, so delay buffers go in at its root until the
# middles of both trees' latencies meet, which spares hold buffers on every crossing.
estimate_parasitics -placement
lassign $shift_clocks reference delayed
for {set count 0} {$count < $clock_delay_max} {incr count} {
    set gap [expr {[clock_latency_middle $reference slow] - [clock_latency_middle $delayed slow]}]
    if {$gap < $clock_delay_step} {
        break
    }
    insert_buffer -buffer_cell $clock_delay_cell -net $delayed \
        -buffer_name ${delayed}_delay -net_name ${delayed}_delay
    estimate_parasitics -placement
}
puts [format "clock tree: %d delay buffers on %s, %.1f ps left to %s" $count $delayed $gap $reference]
detailed_placement

# constraints again behind the tree
# Port delays count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
hook estimates
estimate_parasitics -placement
set tree_slack [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# timing repair, setup at the slow corner and hold at both
# Hold is repaired with the scan enable free and with hold checked across the shift
# clocks, so that the shift paths get their buffers too. Setup is left to the shift mode
# there, since in the functional view a chain that starts on an hclk register would read as
# a crossing. The electrical limits are repaired with the collar select free as well, since
# a net held constant in one mode has no slew there and still switches in the other.
repair_each_mode -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
check_hold_across $shift_clocks
hold_on_reset_ports
repair_each_mode -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $collar_select_port]
repair_design -slew_margin $slew_margin
detailed_placement
check_placement

# database
global_connect
write_stage

# figures in the functional view
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "behind the tree, before repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" {*}$tree_slack]
source flow/stage_report.tcl
