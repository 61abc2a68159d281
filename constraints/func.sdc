set constraints [file dirname [info script]]

set clk_period 952
set hclk_period 2500
source $constraints/clocks.sdc

# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: BIST collars release the macros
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

source $constraints/crossings.sdc
