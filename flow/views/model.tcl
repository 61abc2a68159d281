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

# The model writer derates the setup and hold checks but not the delay arcs (clock to output,
# through paths and the clock tree), which the flat timing of the layout does derate, so their
# delay tables are scaled here. A group with an sdf_cond holds the early times.
proc derate_delay_arcs {lines late early} {
    set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall
        max_clock_tree_path min_clock_tree_path}
    set result {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth == 0} {
            lappend result $line
            continue
        }
        lappend group $line
        incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
        incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
        if {$depth > 0} {
            continue
        }
        set text [join $group "\n"]
        if {[regexp {timing_type : (\w+);} $text -> type] && $type in $delay_types} {
            set early_group [expr {[string match "*sdf_cond*" $text] || $type eq "min_clock_tree_path"}]
            set factor [expr {$early_group ? $early : $late}]
            set group [scale_delay_tables $group $factor]
        }
        lappend result {*}$group
        set group {}
    }
    return $result
}

proc scale_delay_tables {group factor} {
    set scaled {}
    set in_delay 0
    foreach line $group {
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set in_delay 1
        } elseif {[regexp {^\s*\}} $line]} {
            set in_delay 0
        } elseif {$in_delay && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}] ,]
            set line "$head$numbers$tail"
        }
        lappend scaled $line
    }
    return $scaled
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
set lines [derate_delay_arcs $lines [dict get $derates late] [dict get $derates early]]
write_lines $out [concat [list "/* [generated_note "timing model of $top in $mode mode at [string toupper $corner]"] */"] $lines]
puts "model: $mode $corner: $out, delay arcs derated by [dict get $derates late] late and [dict get $derates early] early"
