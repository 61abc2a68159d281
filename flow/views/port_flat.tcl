source flow/settings.tcl
source flow/views/port_slacks.tcl
set_thread_count $::env(VIEWS_THREADS)

# the block on its final layout at one corner, with the mode's own constraints or with port
# delays counted from the clock ports
read_db $pnr_dir/final.odb
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_spef $pnr_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_PORT_SDC)
set_propagated_clock [all_clocks]
write_port_slacks $::env(VIEWS_OUT)
