source flow/views/port_slacks.tcl

# a stand-alone SDC on the hand-off netlist and its extraction at one corner
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(TOP)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_PORT_SDC)
write_port_slacks $::env(VIEWS_OUT)
