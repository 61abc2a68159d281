source flow/views/port_slacks.tcl

# the block's timing model in a wrapper, at the same corner and with the same port delays;
# the corner's cells give the driving cell
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design $::env(TOP)_wrapper
read_sdc $::env(VIEWS_PORT_SDC)
write_port_slacks $::env(VIEWS_OUT)
