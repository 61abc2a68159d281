proc generated_note {what} {
    return "$what, generated from the final layout by make views"
}

# a file's lines, less the stamp lines that a writer puts ahead of the content
proc read_written {file stamp_pattern} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set first 0
    while {$first < [llength $lines] && [regexp $stamp_pattern [lindex $lines $first]]} {
        incr first
    }
    return [lrange $lines $first end]
}

proc write_lines {file lines} {
    set channel [open $file.partial w]
    puts -nonewline $channel [join $lines "\n"]
    if {[lindex $lines end] ne ""} {
        puts $channel ""
    }
    close $channel
    file rename -force $file.partial $file
}

# every port with a shape, both supplies on each of their layers, and obstructions on exactly
# the signal layers
proc check_abstract {file supply_nets supply_layers obstructed_layers port_count} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel

    set faults {}
    set pins [dict create]
    set obstructions [dict create]
    set pin ""
    set layer ""
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
            dict set pins $pin {}
            set layer ""
        } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
            set layer ""
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {[regexp {^\s*LAYER (\S+)} $line -> found_layer]} {
            set layer $found_layer
        } elseif {[regexp {^\s*RECT } $line]} {
            if {$in_obstruction} {
                dict incr obstructions $layer
            } elseif {$pin ne "" && $layer ne ""} {
                dict set pins $pin [lsort -unique [concat [dict get $pins $pin] $layer]]
            } else {
                lappend faults "a rectangle outside a pin or obstruction layer: $line"
            }
        }
    }

    set signal_pins 0
    dict for {name layers} $pins {
        if {$name in $supply_nets} {
            foreach supply_layer $supply_layers {
                if {$supply_layer ni $layers} {
                    lappend faults "supply pin $name has no shape on $supply_layer"
                }
            }
        } else {
            incr signal_pins
            if {[llength $layers] == 0} {
                lappend faults "pin $name has no shape"
            }
        }
    }
    foreach name $supply_nets {
        if {![dict exists $pins $name]} {
            lappend faults "no supply pin $name"
        }
    }
    set expected_signals [expr {$port_count - [llength $supply_nets]}]
    if {$signal_pins != $expected_signals} {
        lappend faults "$signal_pins signal pins for $expected_signals signal ports"
    }
    foreach layer $obstructed_layers {
        if {![dict exists $obstructions $layer]} {
            lappend faults "no obstruction on $layer"
        }
    }
    foreach layer [dict keys $obstructions] {
        if {$layer ni $obstructed_layers} {
            lappend faults "obstruction on $layer"
        }
    }
    if {[llength $faults] > 0} {
        error "abstract check of $file:\n  [join $faults "\n  "]"
    }
    puts "abstract check: $signal_pins signal pins, supplies [join $supply_nets {, }] on\
        [join $supply_layers {, }], obstructions on [join $obstructed_layers {, }]"
}
