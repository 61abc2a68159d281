source flow/settings.tcl
source flow/query.tcl
source flow/clock_slew.tcl
set_thread_count $::env(PNR_THREADS)
set mode $::env(TIMING_MODE)

# final database with its extracted parasitics, one mode
read_db $pnr_dir/final.odb
source flow/corners.tcl
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

write_clock_slews $report_dir/clock_slew_$mode.txt $mode {slow fast}
