source flow/settings.tcl
source flow/query.tcl
source flow/lying/access.tcl
set_thread_count $::env(PNR_THREADS)
set out_dir $::env(LYING_DIR)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF) flow/lying/via_edge.lef] {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $top

# The trial keeps the core area of release 1.2 and makes the die 4:1:
# (Wc + 2m) = 4 (Hc + 2m) and Wc Hc = A give 4 Hc^2 + 6 m Hc - A = 0.
set area [expr {413.64 * 168.75}]
set m $core_margin
set core_height [expr {(-6 * $m + sqrt(36 * $m * $m + 16 * $area)) / 8}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($area / $core_height / $width_step) * $width_step}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "trial outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by role
set roles [find_macro_roles]
proc role_insts {roles role} {
    dict get $roles $role
}
proc width_of {inst} {
    microns [[$inst getMaster] getWidth]
}
proc height_of {inst} {
    microns [[$inst getMaster] getHeight]
}

# Standing pins go onto the M4 tracks and lying pins onto the M5 tracks, as in the
# floorplan stage.
proc place_at {inst x y orient} {
    global core_margin hard_channel_masters
    $inst setOrient $orient
    $inst setLocation [dbu [expr {$core_margin + $x}]] [dbu [expr {$core_margin + $y}]]
    set pitch [dbu 0.048]
    set offset [dbu 0.012]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$orient in {R0 MY}} {
        set step [expr {([$pin yMin] + [$pin yMax]) / 2 - $offset}]
        set y [expr {$y - $step % $pitch}]
        if {[[$inst getMaster] getName] in $hard_channel_masters} {
            set facing [expr {$orient eq "MY" ? "east" : "west"}]
            set edge [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
            set want [expr {$facing eq "east" ? [dbu 0.032] : [dbu 0.016]}]
            set have [expr {($edge - $offset) % $pitch}]
            set shift [expr {($want - $have + $pitch + $pitch / 2) % $pitch - $pitch / 2}]
            set m3_pitch [dbu 0.036]
            set m3_offset [dbu 0.009]
            set want [expr {$facing eq "east" ? [dbu 0.035] : [dbu 0.001]}]
            set best {}
            foreach step {0 -1 1} {
                set moved [expr {$shift + $step * $pitch}]
                if {($edge + $moved - $m3_offset) % $m3_pitch == $want} {
                    set best $moved
                    break
                }
            }
            if {$best eq {}} { error "[plain_name $inst]: no M5-aligned place keeps an M3 track beside the pin edge" }
            incr x $best
        }
    } else {
        set step [expr {([$pin xMin] + [$pin xMax]) / 2 - $offset}]
        set x [expr {$x - $step % $pitch}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# standing macros: facing pairs along the north edge
set columns {}
set sq [role_insts $roles sq_ctx]
set st [role_insts $roles staging]
set cq [role_insts $roles cq_ctx]
set mo [role_insts $roles moderation]
lappend columns [list [lrange $sq 0 0] [lrange $sq 1 1]]
lappend columns [list [lrange $sq 2 2] [lrange $sq 3 3]]
lappend columns [list [role_insts $roles function_state] [concat [role_insts $roles tracker] [role_insts $roles doorbell_fifo]]]
dict for {lane pair} [macros_by_lane $roles entry_buffer] {
    lappend columns [list [lrange $pair 0 0] [lrange $pair 1 1]]
}
lappend columns [list [lrange $st 0 1] [lrange $st 2 3]]
lappend columns [list [lrange $cq 0 0] [lrange $cq 1 1]]
lappend columns [list [lrange $cq 2 2] [lrange $cq 3 3]]
lappend columns [list [lrange $mo 0 1] [lrange $mo 2 3]]

set x 20.0
set gap [expr {2 * $core_margin}]
foreach column $columns {
    lassign $column west east
    set west_width 0.0
    foreach inst $west { set west_width [expr {max($west_width, [width_of $inst])}] }
    set east_width 0.0
    foreach inst $east { set east_width [expr {max($east_width, [width_of $inst])}] }
    set top [expr {$core_height - $halo_closed}]
    foreach inst $west {
        set top [expr {$top - [height_of $inst]}]
        place_at $inst [expr {$x + $west_width - [width_of $inst]}] $top MY
        set top [expr {$top - 2 * $halo_closed}]
    }
    set east_x [expr {$x + $west_width + $channel}]
    set top [expr {$core_height - $halo_closed}]
    foreach inst $east {
        set top [expr {$top - [height_of $inst]}]
        place_at $inst $east_x $top R0
        set top [expr {$top - 2 * $halo_closed}]
    }
    set x [expr {$east_x + $east_width + $gap}]
}
puts [format "trial: standing macros end %.2f um into the core" $x]

# 2048x39 macros lying on the south edge, pins north
set xid [role_insts $roles xid]
set length [height_of [lindex $xid 0]]
set x [expr {$core_width - 2 * $length - $gap - $halo_closed}]
foreach inst $xid {
    place_at $inst $x $halo_closed R270
    set x [expr {$x + $length + $gap}]
}
foreach inst $xid {
    set box [$inst getBBox]
    puts [format "trial: %s lies at (%.3f, %.3f)-(%.3f, %.3f), %s, pins face %s" [plain_name $inst] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [$inst getOrient] [pin_edge $inst]]
}

# ports
place_pins -hor_layers $pin_layer(west) -ver_layers $pin_layer(north)

# taps and keep-outs
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_closed -halo_width_y $halo_closed
source flow/keepouts.tcl

# power grid
source flow/lying/pdn.tcl

# placement and global route, no timing
global_placement -density $place_density
detailed_placement
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt
write_db $out_dir/groute.odb
write_def $out_dir/groute.def
