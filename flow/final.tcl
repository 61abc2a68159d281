source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# routed design, or the ECO's database when that stage is newer
set source $::env(STAGE_IN)
set eco $pnr_dir/eco.odb
if {[file exists $eco] && [file mtime $eco] >= [file mtime $source]} {
    set source $eco
}
puts "final: from $source"
read_db $source
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $rc_script
hook estimates

# checks on the routed database
check_placement
hook final_checks

# hand-off views
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage
write_verilog $pnr_dir/final.v

# GDS, the kit's cells merged by KLayout
set kit_gds [lmap flavour {R L SL} {file join $platform gds asap7sc7p5t_28_${flavour}_220121a.gds}]
puts [exec klayout -zz -r flow/gds.py \
    -rd design=$pnr_dir/final.def -rd out=$pnr_dir/final.gds -rd top=$top \
    -rd tech=$platform/KLayout/asap7.lyt \
    -rd lefs=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] \
    -rd cells=$kit_gds -rd allow_empty=$gds_allow_empty 2>@1]

# parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef

# timing of each mode at both corners, one session a mode
# A session holds one set of constraints, so each mode is timed in a fresh one from the
# database and the parasitics written above.
foreach mode {func shift bist} {
    set env(TIMING_MODE) $mode
    set env(TIMING_SDC) $::env([dict get {func SDC_FUNC shift SDC_SHIFT bist SDC_BIST} $mode])
    set env(TIMING_SPEF) $pnr_dir/final.spef
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(PNR_THREADS) \
        -log $report_dir/timing_$mode.log flow/mode_timing.tcl >@ stdout 2>@ stderr
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(PNR_THREADS) \
        -log $report_dir/clock_slew_$mode.log flow/mode_clock_slew.tcl >@ stdout 2>@ stderr
}

# figures
source flow/stage_report.tcl
foreach mode {func shift bist} {
    puts [exec cat $report_dir/timing_$mode.txt]
}
