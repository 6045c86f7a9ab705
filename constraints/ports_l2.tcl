# L2 REQUEST CHANNEL
set l2_request_outputs [get_ports {l2_req_valid l2_req_write l2_req_id* l2_req_line* l2_req_data*}]
set_output_delay {*}$core_outside -max $l2_out_max $l2_request_outputs
set_output_delay {*}$core_outside -min 0 $l2_request_outputs
set_input_delay {*}$core_outside -max $l2_in_max [get_ports l2_req_credit]
set_input_delay {*}$core_outside -min 0 [get_ports l2_req_credit]

# L2 FILL CHANNEL
set l2_fill_inputs [get_ports {l2_fill_valid l2_fill_id* l2_fill_data*}]
set_input_delay {*}$core_outside -max $l2_in_max $l2_fill_inputs
set_input_delay {*}$core_outside -min 0 $l2_fill_inputs
set_output_delay {*}$core_outside -max $l2_out_max [get_ports l2_fill_credit]
set_output_delay {*}$core_outside -min 0 [get_ports l2_fill_credit]
