set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_edge -max 1200 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs

set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_edge -max 1200 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs
