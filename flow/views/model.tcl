source flow/settings.tcl
source flow/query.tcl
source flow/views/common.tcl
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# the block's own derates, as the mode's constraints give them
proc block_derates {sdc} {
    set derates [dict create late 1.0 early 1.0]
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
            dict set derates $side $value
        }
    }
    close $channel
    return $derates
}

# each timing group of the model through a command, which is given the pin that holds the group
# and returns its lines
proc map_timing_groups {lines command} {
    set result {}
    set group {}
    set depth 0
    set pin ""
    foreach line $lines {
        if {$depth == 0} {
            regexp {^\s*pin\("([^"]+)"\)} $line -> pin
            if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
                set group [list $line]
                set depth 1
            } else {
                lappend result $line
            }
            continue
        }
        lappend group $line
        incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
        incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
        if {$depth == 0} {
            lappend result {*}[{*}$command $pin $group]
            set group {}
        }
    }
    return $result
}

# the values of the tables whose name matches, through an expression of value
proc map_tables {group table_pattern expression} {
    set mapped {}
    set in_table 0
    foreach line $group {
        if {[regexp "^\\s*($table_pattern)\\(" $line]} {
            set in_table 1
        } elseif {[regexp {^\s*\}} $line]} {
            set in_table 0
        } elseif {$in_table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] {format %.2f [expr $expression]}] ,]
            set line "$head$numbers$tail"
        }
        lappend mapped $line
    }
    return $mapped
}

# The model writer derates the setup and hold checks but not the delay arcs (clock to output,
# through paths and the clock tree), which the flat timing of the layout does derate, so their
# delay tables are scaled here. A group with an sdf_cond holds the early times.
proc derate_delay_arcs {late early pin group} {
    set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall
        max_clock_tree_path min_clock_tree_path}
    set text [join $group "\n"]
    if {![regexp {timing_type : (\w+);} $text -> type] || $type ni $delay_types} {
        return $group
    }
    set early_group [expr {[string match "*sdf_cond*" $text] || $type eq "min_clock_tree_path"}]
    set factor [expr {$early_group ? $early : $late}]
    return [map_tables $group {cell_rise|cell_fall} "\$value * $factor"]
}

# input ports whose paths the constraints bound by set_max_delay -ignore_clock_latency from their
# own clock to another, as {port {capture clock}}
proc latency_free_inputs {sdc} {
    set channel [open $sdc]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set bounds {}
    foreach {-> from to} [regexp -all -inline -line \
        {^set_max_delay -ignore_clock_latency\s+-from \[get_clocks \{(\S+)\}\]\s+-to \[get_clocks \{(\S+)\}\]} $text] {
        dict lappend bounds $from $to
    }
    set found {}
    foreach {-> clock port} [regexp -all -inline -line \
        {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$} $text] {
        if {[dict exists $bounds $clock]} {
            dict set found $port [dict get $bounds $clock]
        }
    }
    return $found
}

# The writer folds the capture clock's insertion into a setup arc, but a path that the block bounds
# without clock latency earns no such credit, and a top cannot take it out again. Each such arc is
# raised by the latest early arrival at the registers that the port reaches on that clock.
proc crossing_credits {inputs} {
    set credits {}
    dict for {port clocks} $inputs {
        foreach clock $clocks {
            set latest ""
            foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max \
                -group_path_count 10000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint_clock_pin]
                with_output_to_variable text [list report_arrival -digits 6 $pin]
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
                    error "model: no rising arrival of $clock at [get_full_name $pin]"
                }
                if {$latest eq "" || $early > $latest} {
                    set latest $early
                }
            }
            if {$latest ne ""} {
                dict set credits $port $clock $latest
            }
        }
    }
    return $credits
}

proc remove_crossing_credit {credits pin group} {
    set text [join $group "\n"]
    if {![dict exists $credits $pin] || ![regexp {timing_type : setup_\w+;} $text]
            || ![regexp {related_pin : "([^"]+)";} $text -> clock] || ![dict exists $credits $pin $clock]} {
        return $group
    }
    return [map_tables $group {rise_constraint|fall_constraint} "\$value + [dict get $credits $pin $clock]"]
}

# A top lumps the wire of each input into the pin's capacitance, which slows its driver against
# the extracted net, while the arcs carry that wire's delay as well. The earliest arrival then
# comes late and the hold side of the block's inputs is optimistic, so each input's hold arcs are
# raised by the early delay of its wire from the port to its furthest load.
proc early_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\) r ([-0-9.]+):\S+ f ([-0-9.]+):} $text -> rise fall]} {
        return {}
    }
    return [list $rise $fall]
}

proc input_wire_delays {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set delays {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set start [early_arrivals $port]
        if {$name in $clock_ports || [llength $start] == 0} {
            continue
        }
        set furthest 0.0
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
            foreach at [early_arrivals $load] from $start {
                set furthest [expr {max($furthest, $at - $from)}]
            }
        }
        dict set delays $name $furthest
    }
    return $delays
}

proc add_wire_to_hold {delays pin group} {
    if {![dict exists $delays $pin] || ![regexp {timing_type : hold_\w+;} [join $group "\n"]]} {
        return $group
    }
    return [map_tables $group {rise_constraint|fall_constraint} "\$value + [dict get $delays $pin]"]
}

# One corner a session: with several loaded, the fast model takes the slow corner's
# clock-to-output times.
read_db $pnr_dir/final.odb
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_spef $pnr_dir/final.spef
read_sdc $::env(VIEWS_MODEL_SDC)

set raw [file rootname $out].raw.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $raw
set lines [read_written $raw {^\s*/\*.*\*/\s*$}]
file delete $raw

set derates [block_derates $::env(VIEWS_MODEL_SDC)]
set lines [map_timing_groups $lines [list derate_delay_arcs [dict get $derates late] [dict get $derates early]]]

set credits [crossing_credits [latency_free_inputs $::env(VIEWS_MODEL_SDC)]]
set lines [map_timing_groups $lines [list remove_crossing_credit $credits]]
dict for {port clocks} $credits {
    dict for {clock credit} $clocks {
        puts [format "model: %s setup to %s raised by %.1f ps" $port $clock $credit]
    }
}

set wires [input_wire_delays]
set lines [map_timing_groups $lines [list add_wire_to_hold $wires]]
write_lines $out [concat [list "/* [generated_note "timing model of $top in $mode mode at [string toupper $corner]"] */"] $lines]
puts "model: $mode $corner: $out, delay arcs derated by [dict get $derates late] late and [dict get $derates early] early,\
    [dict size $credits] crossing inputs raised, hold arcs of [dict size $wires] inputs raised by their wire"
