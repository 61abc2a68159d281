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

# clock arrival at the reference registers
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "sdc: no rising arrival of $clock at $pin in scene $scene"
    }
    return [dict create early $early late $late]
}

set delay_pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*)$}
set clocks {}
foreach line $lines {
    if {[regexp $delay_pattern $line -> command kind value clock side options pin ports]} {
        lappend clocks $clock
    } elseif {[string match "*-reference_pin*" $line]} {
        error "sdc: a reference pin in an unexpected form: $line"
    }
}

# Sign-off reads one corner a session, where the constraints take the register nearest that
# corner's own mean arrival, so each corner's insertion is measured at that corner's choice.
proc reference_register {clock corner} {
    set sinks [dict get [::clock_arrival::sinks $clock] $corner]
    set mean [::clock_arrival::mean $sinks]
    set ranked [lmap {pin time} $sinks {list [expr {abs($time - $mean)}] [get_full_name $pin]}]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# A launch takes the late arrival and a capture the early one, and a -max delay binds at the
# slow corner and a -min delay at the fast one, so each kind and side has its own insertion.
set insertion [dict create]
set references [dict create]
foreach clock [lsort -unique $clocks] {
    dict set references $clock slow [reference_register $clock slow]
    dict set references $clock fast [reference_register $clock fast]
    set slow [clock_arrival [dict get $references $clock slow] $clock slow]
    set fast [clock_arrival [dict get $references $clock fast] $clock fast]
    dict set insertion $clock input max [dict get $slow late]
    dict set insertion $clock input min [dict get $fast early]
    dict set insertion $clock output max [dict get $slow early]
    dict set insertion $clock output min [dict get $fast late]
}

set digest [lindex [exec md5sum $pnr_dir/final.def] 0]
set note [list \
    "# Port delays count from the clock edge at the clock port. Each holds the insertion delay of the" \
    "# register that the block's constraints take as the mean clock arrival at a corner, that of SS for a" \
    "# -max delay and that of FF for a -min one, so it is exact at the corner where it binds: an input" \
    "# delay is the budget plus that insertion and an output delay the budget less it. Measured on the" \
    "# layout whose final DEF has the MD5 digest $digest:"]
dict for {clock corners} $references {
    lappend note [format "# %s: inputs %.1f ps at SS (late) and %.1f ps at FF (early), outputs %.1f ps at SS (early)" \
        $clock [dict get $insertion $clock input max] [dict get $insertion $clock input min] \
        [dict get $insertion $clock output max]] \
        [format "#   and %.1f ps at FF (late), at %s (SS) and %s (FF)" [dict get $insertion $clock output min] \
        [dict get $corners slow] [dict get $corners fast]]
}

set standalone {}
set noted 0
foreach line $lines {
    if {[regexp $delay_pattern $line -> command kind value clock side options pin ports]} {
        if {!$noted} {
            lappend standalone {*}$note
            set noted 1
        }
        set shift [dict get $insertion $clock $kind $side]
        set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $value $clock $side $options $ports]
    }
    lappend standalone $line
}

# An output delay's reference pin acts as the capture clock's latency, which a bound set with
# -ignore_clock_latency drops, but the insertion held in a stand-alone value stays. Each output
# under such a bound gets a bound of its own, less the insertion, so that the two forms agree.
set commands {}
set command ""
foreach line $lines {
    append command [string trimright $line "\\"]
    if {[string index $line end] ne "\\"} {
        lappend commands $command
        set command ""
    }
}
set output_clocks {}
foreach line $standalone {
    if {[regexp {^set_output_delay \S+ -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        dict set output_clocks $port $clock
    }
}
set bounds {}
foreach command $commands {
    if {![regexp {^set_max_delay -ignore_clock_latency\s+-from (\[[^\]]*\])(?:\s+-to \[get_clocks \{(\S+)\}\])? ([0-9.]+)$} \
            $command -> from to value]} {
        continue
    }
    set reached {}
    foreach path [find_timing_paths -from [subst $from] -to [all_outputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path endpoint]]
        if {[dict exists $output_clocks $port] && ($to eq "" || [dict get $output_clocks $port] eq $to)} {
            dict set reached $port 1
        }
    }
    foreach port [lsort [dict keys $reached]] {
        set bound [expr {$value - [dict get $insertion [dict get $output_clocks $port] output max]}]
        lappend bounds [format "set_max_delay -ignore_clock_latency -from %s -to \[get_ports {%s}\] %.4f" $from $port $bound]
    }
}
if {[llength $bounds] > 0} {
    lappend standalone "# bounds without clock latency on outputs, less the insertion that their delays hold" {*}$bounds
}

write_lines $out [concat [list "# [generated_note "timing constraints of $top in $mode mode"]"] $standalone]

# the reference-pin form with each corner's own register, for the readback
foreach corner {slow fast} name {ss ff} {
    set copy [lmap line $lines {
        if {[regexp $delay_pattern $line -> command kind value clock side options pin ports]} {
            set line [format "%s %s -clock \[get_clocks {%s}\] -%s %s-reference_pin \[get_pins {%s}\] %s" \
                $command $value $clock $side $options [dict get $references $clock $corner] $ports]
        }
        set line
    }]
    write_lines $::env(VIEWS_WORK)/${top}_${mode}_reference_$name.sdc \
        [concat [list "# $mode with the reference registers of [string toupper $name]"] $copy]
}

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
puts "sdc: $mode: $out, [llength $standalone] lines, [llength $bounds] output bounds"
