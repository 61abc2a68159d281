source flow/settings.tcl
source flow/query.tcl
source flow/lying/access.tcl
set out_dir $::env(LYING_CONTROL_DIR)
file mkdir $out_dir
read_db $::env(PNR_DIR)/final.odb

# windows over the pin edges of the standing 2048x39 macros
set windows [open $out_dir/windows.txt w]
set points [open $out_dir/pins.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $lying_masters} { continue }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set edge [pin_edge $inst]
    switch $edge {
        west  { set window [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x0 + 1.0}] [expr {$y1 + 1.0}]] }
        east  { set window [list [expr {$x1 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]] }
        south { set window [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y0 + 1.0}]] }
        north { set window [list [expr {$x0 - 1.0}] [expr {$y1 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]] }
    }
    set name [string map {. _ [ {} ] {}} [plain_name $inst]]_$edge
    puts $windows [format "%s %.3f %.3f %.3f %.3f" $name {*}$window]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
        set pin [$iterm getBBox]
        puts $points [format "%.4f %.4f" [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
            [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
    }
}
close $windows
close $points
