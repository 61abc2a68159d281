# worst setup and hold slack through every signal port other than a clock's, one line each, in ps;
# '-' where no constrained path passes
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set lines {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
            continue
        }
        set values {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend values -
            } else {
                lappend values [format %.2f $slack]
            }
        }
        lappend lines "$name [join $values { }]"
    }
    if {[llength $lines] == 0} {
        error "no ports to report"
    }
    set channel [open $file.partial w]
    puts $channel [join [lsort $lines] "\n"]
    close $channel
    file rename -force $file.partial $file
    puts "port slacks: [llength $lines] ports, $file"
}
