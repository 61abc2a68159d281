source flow/settings.tcl
source flow/query.tcl
source flow/views/common.tcl
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)

# the mode's constraints on the final layout, as sign-off reads them
read_db $pnr_dir/final.odb
source flow/corners.tcl
read_spef $pnr_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)
set_propagated_clock [all_clocks]

# Written out, the port delays carry their values and the reference pin that the mean clock
# arrival chose, so the file stands without the procedures that computed them.
set raw [file rootname $out].raw.sdc
write_sdc -digits 4 $raw
set lines [read_written $raw {^#|^\s*$}]
file delete $raw

# A driving cell that names the library it was found in binds the file to the slow corner.
set lines [lmap line $lines {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {}
    } else {
        set line
    }
}]

write_lines $out [concat [list "# [generated_note "timing constraints of $top in $mode mode"]"] $lines]

# copies for the timing models and for their comparison with the layout
# A driving cell on a clock port would be counted into every arc of a model, with the slow
# library's delay at every corner. The comparison counts port delays from the clock edge at
# the clock port, which is what a model's arcs refer to. The wrapper of a model takes no
# derates, which its arcs already carry, and is a design of its own name.
set model_lines {}
set port_lines {}
set wrapper_lines {}
foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
        lappend model_lines $line
    }
    set line [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {}]
    lappend port_lines $line
    if {![string match "set_timing_derate *" $line] && ![string match "current_design *" $line]} {
        lappend wrapper_lines $line
    }
}
write_lines $::env(VIEWS_WORK)/${top}_${mode}_model.sdc \
    [concat [list "# $mode for the timing models, without driving cells"] $model_lines]
write_lines $::env(VIEWS_WORK)/${top}_${mode}_ports.sdc \
    [concat [list "# $mode with port delays from the clock port"] $port_lines]
write_lines $::env(VIEWS_WORK)/${top}_${mode}_wrapper.sdc \
    [concat [list "# $mode with port delays from the clock port, without derates"] $wrapper_lines]
puts "sdc: $mode: $out, [llength $lines] lines"
