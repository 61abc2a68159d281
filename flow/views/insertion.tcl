# clock insertion at one corner on the hand-off netlist and its extraction: the earliest and
# latest arrival of each clock's rising edge over the clock pins of every register, latch and
# macro, in ps
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(TOP)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

set lines {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set low ""
    set high ""
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            continue
        }
        incr count
        if {$low eq "" || $early < [lindex $low 0]} {
            set low [list $early [get_full_name $pin]]
        }
        if {$high eq "" || $late > [lindex $high 0]} {
            set high [list $late [get_full_name $pin]]
        }
    }
    if {$count == 0} {
        error "insertion: no clock pin of $name reached"
    }
    lappend lines [format "%s %s: %d clock pins, %.1f to %.1f ps (%.1f ps spread), earliest %s, latest %s" \
        $::env(VIEWS_CORNER) $name $count [lindex $low 0] [lindex $high 0] \
        [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}
set channel [open $::env(VIEWS_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
