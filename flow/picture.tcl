read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, and with PICTURE_WIRES the signal wires too; the grid and the tap cells
# would hide the rest
proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    } else {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    file mkdir [file dirname $::env(PICTURE_OUT)]
    save_image -width 1200 $::env(PICTURE_OUT)
}

gui::show draw false
