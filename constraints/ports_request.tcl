# REQUEST CHANNEL
set request_inputs [get_ports {req_valid req_op* req_rid* req_tag* req_mask* req_addr* req_operand* req_compare*}]
set_input_delay {*}$core_outside -max $request_in_max $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max $request_out_max [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# RESPONSE CHANNEL
set response_outputs [get_ports {rsp_valid rsp_tag* rsp_status* rsp_data*}]
set_output_delay {*}$core_outside -max $request_out_max $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs
set_input_delay {*}$core_outside -max $request_in_max [get_ports rsp_credit]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_credit]
