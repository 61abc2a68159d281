source flow/settings.tcl
source flow/query.tcl
source flow/lying/access.tcl
set_thread_count $::env(PNR_THREADS)
set access $::env(LYING_ACCESS)
set out_dir $::env(LYING_OUT)
file mkdir $out_dir

read_db $::env(LYING_DIR)/groute.odb
set macros [lying_macros]
set result [open $out_dir/result.txt w]
puts $result "access: $access"
puts $result "lying macros: [llength $macros] ([join [lmap inst $macros {plain_name $inst}] {, }])"

# rule deck on the drawn access, one window a pin edge
proc judge_drawn_access {macros out_dir} {
    global top gds_allow_empty
    set platform $::env(PLATFORM_DIR)
    set kit_gds [lmap flavour {R L SL} {file join $platform gds asap7sc7p5t_28_${flavour}_220121a.gds}]
    puts [exec klayout -zz -r flow/gds.py \
        -rd design=$out_dir/drawn.def -rd out=$out_dir/drawn.gds -rd top=$top \
        -rd tech=$platform/KLayout/asap7.lyt \
        -rd lefs=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF) [file normalize flow/lying/via_edge.lef]] \
        -rd cells=$kit_gds -rd allow_empty=$gds_allow_empty 2>@1]
    set windows [open $out_dir/windows.txt w]
    foreach inst $macros {
        set box [$inst getBBox]
        set edge [expr {[pin_edge $inst] eq "north" ? [$box yMax] : [$box yMin]}]
        set name [string map {. _ [ {} ] {}} [plain_name $inst]]
        puts $windows [format "%s %.3f %.3f %.3f %.3f" $name [expr {[microns [$box xMin]] - 1.0}] \
            [expr {[microns $edge] - 1.0}] [expr {[microns [$box xMax]] + 1.0}] [expr {[microns $edge] + 1.0}]]
    }
    close $windows
    set points [open $out_dir/pins.txt w]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
            lassign [pin_box_m4 $iterm] x0 y0 x1 y1
            puts $points [format "%.4f %.4f" [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
        }
    }
    foreach point $::lying_access_vias {
        lassign $point x y
        puts $points [format "%.4f %.4f" [microns $x] [microns $y]]
    }
    close $points
    # markers are the finding, so only a deck that did not finish stops the step
    if {[catch {exec klayout -b -r flow/lying/window_drc.py -rd gds=$out_dir/drawn.gds -rd top=$top \
            -rd windows=$out_dir/windows.txt -rd points=$out_dir/pins.txt -rd deck=$platform/drc/asap7.lydrc -rd out=$out_dir/drc} message]} {
        if {![file exists $out_dir/drc/summary.txt] || [string match "*did not finish*" [exec cat $out_dir/drc/summary.txt]]} {
            error "lying trial: the rule deck did not finish: $message"
        }
    }
    puts [exec cat $out_dir/drc/summary.txt]
}

# candidate access
set options {}
switch $access {
    router - off_track {}
    via_in_pin { set options {-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5} }
    edge - stub {
        set drawn [draw_lying_access $macros $access]
        puts $result "pins given a drawn access: $drawn"
        write_def $out_dir/drawn.def
        judge_drawn_access $macros $out_dir
    }
    default { error "unknown access $access" }
}

# route, a stop recorded before the step ends
set route_options [concat $options [list -output_drc $out_dir/route_drc.rpt]]
set failed [catch {
    if {![hook lying_route]} {
        detailed_route {*}$route_options
    }
} message]
if {$failed} {
    puts $result "detailed_route stopped: $message"
    close $result
    error "lying trial ($access): detailed_route stopped: $message"
}
write_def $out_dir/route.def

# pins that the routed M4 reaches
set reached 0
set missed {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        lassign [pin_box_m4 $iterm] x0 y0 x1 y1
        set touch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[$shape isVia]} {
                    set layers [list [[[$shape getTechVia] getBottomLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {"M4" ni $layers} { continue }
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    set touch 1
                    break
                }
            }
        }
        if {$touch} {
            incr reached
        } else {
            lappend missed "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $result "pins reached by M4 wire after routing: $reached; not reached: [llength $missed]"
if {[llength $missed] > 0} {
    puts $result "first not reached: [join [lrange $missed 0 4] {, }]"
}
close $result
