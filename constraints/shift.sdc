set constraints [file dirname [info script]]

# the tester drives clk and hclk from one shift clock, so the two are in phase here and every
# path between them is timed as a synchronous path, with hold
set clk_period 10000
set hclk_period 10000
source $constraints/clocks.sdc

# shift mode: scan flops take scan_in and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers bypassed, so rst_n and hresetn are timed as plain inputs
set_case_analysis 1 [get_ports test_mode]
# shift mode: BIST collars release the macros
set_case_analysis 0 [get_ports bist_en]

source $constraints/boundary.sdc
source $constraints/derates.sdc

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

source $constraints/ports_north.sdc
source $constraints/ports_south.sdc
source $constraints/ports_ahb.sdc
source $constraints/test.sdc

# reset pins as test inputs
set_input_delay {*}$core_edge -max 400 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_edge -max 400 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]
