set south_inputs [get_ports {wqe_* cpl_*} -filter "direction == input"]
set_input_delay {*}$core_edge -max 430 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs

set south_outputs [get_ports {wqe_* cpl_*} -filter "direction == output"]
set_output_delay {*}$core_edge -max 430 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs
