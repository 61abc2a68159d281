set north_inputs [get_ports {db_* rm_* wm_* irq_*} -filter "direction == input"]
set_input_delay {*}$core_edge -max 400 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs

set north_outputs [get_ports {db_* rm_* wm_* irq_*} -filter "direction == output"]
set_output_delay {*}$core_edge -max 400 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs
