# clock-tree pins and their slews

proc clock_pin_kind {inst} {
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        return macro
    }
    if {[get_property $inst is_clock_gate]} {
        return gate
    }
    if {[get_property $inst is_sequential]} {
        if {[regexp {^D[HL]Lx} [get_property $inst ref_name]]} {
            return latch
        }
        return register
    }
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        return buffer
    }
    return logic
}

# every cell pin of each clock's network, from the nets of its source ports through buffers,
# gates and other logic down to the registers, latches and macros: {clock kind pin}
proc clock_tree_pins {} {
    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set nets [get_nets -quiet -of_objects [get_property $clock sources]]
        set seen [dict create]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set net_name [get_full_name $net]
            if {[dict exists $seen $net_name]} {
                continue
            }
            dict set seen $net_name 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [get_property $pin instance]
                set kind [clock_pin_kind $inst]
                lappend rows [list $name $kind [get_full_name $pin]]
                if {$kind in {register latch macro}} {
                    continue
                }
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    lappend rows [list $name $kind [get_full_name $output]]
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $rows
}

# the slew and the limit that the timer applies at every clock-tree pin, one row per corner
# and pin: corner, clock, kind, pin, limit and slew in ps, or "none" where the timer has no
# slew check on the pin
# The limit check of the whole design is read back from a scratch file, because one report
# per pin or per net takes minutes on this block.
proc write_clock_slews {path mode corners} {
    set pins [clock_tree_pins]
    set scratch $path.checks
    set channel [open $path w]
    puts $channel "clock-tree slew, mode $mode: corner clock kind pin limit_ps slew_ps"
    foreach corner $corners {
        report_check_types -max_slew -corner $corner -max_count 10000000 -digits 1 > $scratch
        set checks [dict create]
        set report [open $scratch]
        while {[gets $report line] >= 0} {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
                dict set checks $pin [list $limit $slew]
            }
        }
        close $report
        set worst {}
        foreach row $pins {
            lassign $row clock kind pin
            set figures {none none}
            if {[dict exists $checks $pin]} {
                set figures [dict get $checks $pin]
                if {$worst eq "" || [lindex $figures 1] > [lindex $worst 1]} {
                    set worst [list $pin [lindex $figures 1] [lindex $figures 0]]
                }
            }
            puts $channel [join [list $corner $clock $kind $pin {*}$figures] " "]
        }
        puts [format "clock tree, %s %s: %d pins, worst slew %s ps at %s, limit %s ps" $mode $corner \
            [llength $pins] [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
    }
    close $channel
    file delete $scratch
}
