set die_box [[ord::get_db_block] getDieArea]
set die_width [microns [$die_box xMax]]
set die_height [microns [$die_box yMax]]

# ports of one bus or signal, lowest bit first
proc ports_named {base} {
    set prefix "$base\["
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend found [list 0 $name]
        } elseif {[string first $prefix $name] == 0} {
            set bit [string trimright [string range $name [string length $prefix] end] "\]"]
            lappend found [list $bit $name]
        }
    }
    if {[llength $found] == 0} {
        error "no port named $base"
    }
    set names {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# clock in the middle of the north edge
set clock_x [expr {$die_width / 2}]
place_pin -pin_name $clock_port -layer $pin_layer(clock) -location [list $clock_x $die_height] \
    -force_to_die_boundary
set placed [list $clock_port]

# stretches of one edge between left and right (die microns) that no macro next to that
# edge covers
proc free_spans {edge left right} {
    global halo_closed
    set core [[ord::get_db_block] getCoreArea]
    set spans [list [list $left $right]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {[microns $gap] > 2 * $halo_closed} {
            continue
        }
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend cut $span
                continue
            }
            if {$x0 > $a} {
                lappend cut [list $a $x0]
            }
            if {$x1 < $b} {
                lappend cut [list $x1 $b]
            }
        }
        set spans $cut
    }
    lsort -real -index 0 $spans
}

# north and south: one group per region in bus and bit order, spread evenly over the
# stretches of the region's edge that no macro covers, or over the whole region where that
# would put them closer than 0.2 um. Pins over a macro body would send their wires along
# the edge or across the macro on M6, the only horizontal layer left over it. The group
# under the clock leaves the clock's slot free.
set minimum_step 0.2
foreach edge {north south} {
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    foreach {region patterns} $pin_groups($edge) {
        set names {}
        foreach pattern $patterns {
            set names [concat $names [ports_named $pattern]]
        }
        set left [expr {$core_margin + $region_left($region) + 1.0}]
        set right [expr {$left + $region_length($region) - 2.0}]
        set reserve [expr {$edge eq "north" && $clock_x > $left && $clock_x < $right}]
        set count [expr {[llength $names] + $reserve}]
        set spans [free_spans $edge $left $right]
        set free [tcl::mathop::+ 0.0 {*}[lmap span $spans {expr {[lindex $span 1] - [lindex $span 0]}}]]
        if {$free / $count < $minimum_step} {
            set spans [list [list $left $right]]
            set free [expr {$right - $left}]
        }
        set step [expr {$free / $count}]
        if {$step < $minimum_step} {
            error "$edge pins of $region stand $step um apart"
        }
        set slots {}
        set offset [expr {$step / 2}]
        foreach span $spans {
            lassign $span a b
            for {set x [expr {$a + $offset}]} {$x < $b} {set x [expr {$x + $step}]} {
                lappend slots $x
            }
            set offset [expr {$x - $b}]
        }
        set slots [lrange $slots 0 [expr {$count - 1}]]
        if {$reserve} {
            set nearest [lindex [lsort -real -index 1 [lmap x $slots {list $x [expr {abs($x - $clock_x)}]}]] 0 0]
            set slots [lsearch -all -inline -not -exact $slots $nearest]
        }
        puts [format "%s pins of %s: %d over %.1f um of free edge, %.3f um apart" \
            $edge $region [llength $names] $free $step]
        foreach name $names x $slots {
            place_pin -pin_name $name -layer $pin_layer($edge) -location [list $x $y] -force_to_die_boundary
            lappend placed $name
        }
    }
}

# west: test, reset and AHB ports from south to north
foreach {region patterns} $pin_groups(west) {
    set names {}
    foreach pattern $patterns {
        set names [concat $names [ports_named $pattern]]
    }
    set step [expr {($core_height - 2.0) / [llength $names]}]
    set y [expr {$core_margin + 1.0 + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer(west) -location [list 0.0 $y] -force_to_die_boundary
        lappend placed $name
        set y [expr {$y + $step}]
    }
}

# every port must have been placed by one of the groups above
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "ports in no pin group: [join [lrange $missing 0 19] {, }]"
}

# pin places for the neighbours
write_pin_placement $pnr_dir/pin_placement.tcl
