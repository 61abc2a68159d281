source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $top

# packing and outline, derived from the macros and the cell area
source flow/macros.tcl
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros and pins
foreach {inst region x y facing} $macro_plan {
    put $inst $x $y $facing
}
source flow/pins.tcl

# rows and taps
# The tap cell also closes every row piece, so the short rows in the channels beside the
# macros are tapped at both ends.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_closed -halo_width_y $halo_closed

# keep-outs
source flow/keepouts.tcl

# power grid
source flow/pdn.tcl

# scan flops
source flow/scan_swap.tcl

# figures
source flow/floorplan_report.tcl

# outline and regions for the floorplan check
set outline [open $report_dir/outline.txt w]
puts $outline $outline_derivation
close $outline
set outline [open $pnr_dir/outline.tcl w]
puts $outline [list set core_width $core_width]
puts $outline [list set core_height $core_height]
foreach region {west fetch lanes completion} {
    puts $outline [list set region_left($region) $region_left($region)]
    puts $outline [list set region_length($region) $region_length($region)]
}
close $outline

# database
write_stage
