source flow/settings.tcl
source flow/views/port_slacks.tcl
set_thread_count $::env(VIEWS_THREADS)

# the block on its final layout at one corner, port delays counted from the clock ports
read_db $pnr_dir/final.odb
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_spef $pnr_dir/final.spef
read_sdc $::env(VIEWS_PORT_SDC)
write_port_slacks $::env(VIEWS_OUT)
