# REGISTER RING
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay {*}$ring_outside -max $ring_in_max $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max $ring_out_max $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
