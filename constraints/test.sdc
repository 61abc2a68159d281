# scan and BIST ports are timed on clk in every mode, and a chain end on an hclk flop falls under
# the crossing bound outside shift mode. scan_en, test_mode and bist_en are constant in every mode.
# bist_en is static: it selects the collars directly and reaches every register that acts on it
# through one two-flop synchronizer, which the bist_en check holds.
set test_inputs [get_ports {scan_in* bist_start}]
set_input_delay {*}$core_edge -max 400 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs

set test_outputs [get_ports {scan_out* bist_done bist_fail}]
set_output_delay {*}$core_edge -max 400 $test_outputs
set_output_delay {*}$core_edge -min 0 $test_outputs
