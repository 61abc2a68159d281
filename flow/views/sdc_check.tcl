# a standalone SDC read by plain OpenSTA on the netlist and its extraction alone
set sdc $::env(CHECK_SDC)
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)
read_spef $::env(CHECK_SPEF)

# Every message while the file is read counts against it, and so does a Tcl error, such as an
# unknown command. The output is redirected by hand because with_output_to_variable drops errors.
sta::redirect_string_begin
set status [catch {read_sdc -echo $sdc} error]
set messages [sta::redirect_string_end]
set faults [regexp -all -inline -line {^.*(?:Warning|Error|invalid command).*$} $messages]
if {$status != 0} {
    lappend faults $error
}

set commands [llength [regexp -all -inline -line {^\s*(?:set_|create_)\S*} $messages]]
if {$commands == 0} {
    lappend faults "no command was read"
}

set out [open $::env(CHECK_OUT).partial w]
puts $out "$sdc: $commands commands read, [llength $faults] warnings or errors"
foreach fault $faults {
    puts $out "  $fault"
}
close $out
if {[llength $faults] > 0} {
    puts "sdc check failed:\n[join $faults \n]"
    exit 1
}

# worst slack at the slow corner, for comparison with the flow's own report; a file that
# leaves every path unconstrained fails
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "sdc check failed: no path is constrained (setup WNS $setup, hold WNS $hold)"
    exit 1
}
set out [open $::env(CHECK_OUT).partial a]
puts $out [format "setup WNS %.1f ps, hold WNS %.1f ps at the slow corner" $setup $hold]
close $out
file rename -force $::env(CHECK_OUT).partial $::env(CHECK_OUT)
