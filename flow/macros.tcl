# Every macro of the kit carries its signal pins on the left edge in R0, with the clock and
# the enables at the top end of that edge. Turned by 90 degrees those M4 pins have no legal
# access, so every macro stands: R0 with its pins to the west, MY with its pins to the east.
set orientations {west R0 east MY}

proc width_of {inst} {
    microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    microns [[$inst getMaster] getHeight]
}

# places a macro with its lower-left corner at x y of the core, moved by less than one track
# so that its pins sit on the M4 tracks
proc put {inst x y facing} {
    global orientations core_margin
    set name [$inst getName]
    place_macro -macro_name $name -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]] \
        -orientation [dict get $orientations $facing] -exact
    set pitch [dbu 0.048]
    set offset [dbu 0.012]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set step [expr {([$pin yMin] + [$pin yMax]) / 2 - $offset}]
    set y [expr {[$box yMin] - $step % $pitch}]
    if {$y < [[[ord::get_db_block] getCoreArea] yMin]} {
        incr y $pitch
    }
    set x [$box xMin]
    global hard_channel_masters
    if {[[$inst getMaster] getName] in $hard_channel_masters} {
        # these supply pins start 48 nm behind the pin edge: an M5 track just inside that edge
        # draws the router's via onto them, so the edge goes 16 nm inside the grid from the channel
        set m5_pitch [dbu 0.048]
        set m5_offset [dbu 0.012]
        if {$facing eq "east"} {
            set edge [$box xMax]
            set want [dbu 0.032]
        } else {
            set edge [$box xMin]
            set want [dbu 0.016]
        }
        set have [expr {($edge - $m5_offset) % $m5_pitch}]
        set shift [expr {($want - $have + $m5_pitch + $m5_pitch / 2) % $m5_pitch - $m5_pitch / 2}]

        # An M3 track 11 nm inside the pin edge left 43 markers at the pins (run R18), so the
        # edge also keeps an M3 track 1 nm outside it, moved by whole M5 pitches.
        set m3_pitch [dbu 0.036]
        set m3_offset [dbu 0.009]
        set want [expr {$facing eq "east" ? [dbu 0.035] : [dbu 0.001]}]
        set best {}
        foreach step {0 -1 1} {
            set moved [expr {$shift + $step * $m5_pitch}]
            if {($edge + $moved - $m3_offset) % $m3_pitch == $want} {
                set best $moved
                break
            }
        }
        if {$best eq {}} {
            error "[plain_name $inst]: no M5-aligned place keeps an M3 track beside the pin edge"
        }
        incr x $best
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    if {[pin_edge $inst] ne $facing} {
        error "[plain_name $inst] faces [pin_edge $inst], not $facing"
    }
}

# planned macros: instance, region, x from the region's west edge, y in the core, pin side
set macro_plan {}

# two macros whose pins face each other across one channel, the pair starting x from the
# west edge of its region, with its closed halo; returns the east end of the east halo
proc plan_pair {region west_inst east_inst x y} {
    global macro_plan halo_closed channel
    set x [expr {$x + $halo_closed}]
    lappend macro_plan $west_inst $region $x $y east
    set x [expr {$x + [width_of $west_inst] + $channel}]
    lappend macro_plan $east_inst $region $x $y west
    expr {$x + [width_of $east_inst] + $halo_closed}
}

set roles [find_macro_roles]
set lanes [macros_by_lane $roles entry_buffer]
set staging [macros_by_lane $roles staging]

# core height from the standing exchange-ID macro with its closed halos, on the row grid
set tallest [lindex [lsort -real -decreasing [lmap inst [dict get $roles xid] {height_of $inst}]] 0]
set core_height [expr {ceil(($tallest + 2 * $halo_closed) / $row_height - 1e-6) * $row_height}]

# The packing is first planned without logic bands. Each region then widens at its band
# points to hold its share of the logic, and every macro east of a band point moves east.
set packing_length(west) 0.0
set band_points(west) {0.0}

# fetch control: submission-context banks in facing pairs stacked two high at the west end.
# Two 84 um banks leave only 0.75 um between them, less than two closed halos, which is
# accepted because no row fits there anyway.
set banks [dict get $roles sq_ctx]
set bank_height [height_of [lindex $banks 0]]
plan_pair fetch {*}[lrange $banks 0 1] 0.0 0.0
set x [plan_pair fetch {*}[lrange $banks 2 3] 0.0 [expr {$core_height - $bank_height}]]
set band_points(fetch) [list $x]

# fetch control: doorbell FIFOs, function state and tracker stacked down from the north edge
# in one column around a shared channel, the doorbell pair next to the db_ pins. Both
# function-state macros face east: a fakeregfile_128x64 has its M4 supply pins 48 nm from its
# pin edge, and turned to face west (R0) the router leaves end-of-line markers at every pin.
set small [concat [dict get $roles doorbell_fifo] [dict get $roles function_state] [dict get $roles tracker]]
set widest [tcl::mathfunc::max {*}[lmap inst $small {width_of $inst}]]
set middle [expr {$x + $halo_closed + $widest + $channel / 2}]
set y $core_height
foreach role {doorbell_fifo function_state tracker} {
    lassign [dict get $roles $role] west_inst east_inst
    set y [expr {$y - [height_of $west_inst]}]
    lappend macro_plan $west_inst fetch [expr {$middle - $channel / 2 - [width_of $west_inst]}] $y east
    if {$east_inst ne ""} {
        set facing [expr {$role eq "function_state" ? "east" : "west"}]
        lappend macro_plan $east_inst fetch [expr {$middle + $channel / 2}] $y $facing
    }
    set y [expr {$y - 2 * $halo_closed}]
}
set packing_length(fetch) [expr {$middle + $channel + $widest}]

# lanes: one column a lane, its entry buffers facing across the lane's own channel over a
# delivery band on the south edge and its staging macro on the north edge at the east side,
# so that an east-west band free of macros runs through every column and the wqe_ pins have
# the whole south edge; a logic band before every column
set x 0.0
set band_points(lanes) {}
dict for {lane pair} $lanes {
    lappend band_points(lanes) $x
    set right [plan_pair lanes {*}$pair $x $lane_south_band]
    set buffer [lindex [dict get $staging $lane] 0]
    lappend macro_plan $buffer lanes [expr {$right - $halo_closed - [width_of $buffer]}] \
        [expr {$core_height - [height_of $buffer]}] west
    set x $right
}
set packing_length(lanes) $x

# completion: exchange-ID banks standing full height, facing across their shared channel,
# next to the lanes that allocate from them
set y [expr {($core_height - $tallest) / 2}]
set x [plan_pair completion {*}[dict get $roles xid] 0.0 $y]
set band_points(completion) [list $x]

# completion: moderation banks in facing pairs stacked down from the north edge, next to
# the irq_ pins, and the context banks in facing pairs stacked two high, so that the
# completion logic has the band and the free rows under the moderation banks as one area.
# Part of the band stays at the east end, because a DEF gives the core as the extent of
# its rows.
set y $core_height
foreach {west_inst east_inst} [dict get $roles moderation] {
    set y [expr {$y - [height_of $west_inst]}]
    set right [plan_pair completion $west_inst $east_inst $x $y]
    set y [expr {$y - 2 * $halo_closed}]
}
set x $right
set banks [dict get $roles cq_ctx]
plan_pair completion {*}[lrange $banks 0 1] $x 0.0
set x [plan_pair completion {*}[lrange $banks 2 3] $x [expr {$core_height - [height_of [lindex $banks 0]]}]]
set packing_length(completion) $x
lappend band_points(completion) $x

# area of the macros with their halos, per region
foreach region {west fetch lanes completion} {
    set boxes($region) {}
}
foreach {inst region x y facing} $macro_plan {
    lappend boxes($region) [planned_halo $inst $x $y $facing $core_height]
}
set halo_total 0.0
foreach region {west fetch lanes completion} {
    set halo_area($region) [union_area $boxes($region)]
    set halo_total [expr {$halo_total + $halo_area($region)}]
}

# core width from the utilization target, then each region's length: its packing, or more
# where its free area must grow to hold its share of the logic at the target. Where the
# packings leave less than that, every region's band shrinks in the same proportion.
set logic [logic_area]
set logic_total [expr {[dict get $logic cells] + [dict get $logic scan_swap]}]
set needed [expr {$logic_total * 100.0 / $target_utilization}]
set core_width [expr {ceil(($halo_total + $needed) / $core_height / $width_step - 1e-6) * $width_step}]
if {abs($core_width - $frozen_core_width) > 1e-6} {
    puts [format "outline: the netlist asks for a core width of %.2f um, the frozen outline keeps %.2f um" \
        $core_width $frozen_core_width]
}
set core_width $frozen_core_width
set packing_total 0.0
set wanted_total 0.0
foreach region {west fetch lanes completion} {
    set share [expr {[dict get $logic_share $region] / 100.0}]
    set wanted($region) [expr {max(($halo_area($region) + $share * $needed) / $core_height, $packing_length($region))}]
    set packing_total [expr {$packing_total + $packing_length($region)}]
    set wanted_total [expr {$wanted_total + $wanted($region)}]
}
if {$packing_total > $core_width} {
    error [format "packings of %.2f um exceed the core width of %.2f um" $packing_total $core_width]
}
set scale [expr {min(1.0, ($core_width - $packing_total) / ($wanted_total - $packing_total))}]
set left 0.0
foreach region {west fetch lanes} {
    set length [expr {$packing_length($region) + $scale * ($wanted($region) - $packing_length($region))}]
    set region_length($region) [expr {floor($length / $width_step + 1e-6) * $width_step}]
    set region_length($region) [expr {max($region_length($region), $packing_length($region))}]
    set region_left($region) $left
    set left [expr {$left + $region_length($region)}]
}
set region_left(completion) $left
set region_length(completion) [expr {$core_width - $left}]
if {$region_length(completion) < $packing_length(completion)} {
    error [format "completion region %.2f um, shorter than its packing of %.2f um" \
        $region_length(completion) $packing_length(completion)]
}

# every macro east of a band point moves east by the part of the band before it
set plan {}
foreach {inst region x y facing} $macro_plan {
    set band [expr {$region_length($region) - $packing_length($region)}]
    set part [expr {$band / [llength $band_points($region)]}]
    set shift 0.0
    foreach point $band_points($region) {
        if {$x > $point} {
            set shift [expr {$shift + $part}]
        }
    }
    lappend plan $inst $region [expr {$region_left($region) + $x + $shift}] $y $facing
}
set macro_plan $plan

# derivation, for the log and the floorplan report
set lines {}
lappend lines [format "core height: %.2f um macro + 2 x %.2f um halo, on %.2f um rows = %.2f um" \
    $tallest $halo_closed $row_height $core_height]
lappend lines [format "standard cells %.1f um2 + scan swap of %d flops %.1f um2 = %.1f um2 (A)" \
    [dict get $logic cells] [dict get $logic flops] [dict get $logic scan_swap] $logic_total]
lappend lines [format "%d macros with halos, pin channels included, %.1f um2 (M)" \
    [expr {[llength $macro_plan] / 5}] $halo_total]
lappend lines [format "core area M + A / %.2f = %.1f um2, width %.1f / %.2f = %.2f um on a %.2f um step" \
    [expr {$target_utilization / 100.0}] [expr {$halo_total + $needed}] [expr {$halo_total + $needed}] \
    $core_height $core_width $width_step]
lappend lines [format "%-10s %8s %8s %10s %6s %8s %8s" region x0 length macros_um2 share packing band]
foreach region {west fetch lanes completion} {
    lappend lines [format "%-10s %8.2f %8.2f %10.1f %5.1f%% %8.2f %8.2f" $region $region_left($region) \
        $region_length($region) $halo_area($region) [dict get $logic_share $region] \
        $packing_length($region) [expr {$region_length($region) - $packing_length($region)}]]
}
set outline_derivation [join $lines \n]
puts $outline_derivation
