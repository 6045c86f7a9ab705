# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# LOADS BY EDGE
set_load $other_load [all_outputs]
set_load $west_load [get_ports {req_ready rsp_valid rsp_tag* rsp_status* rsp_data*}]
set_load $east_load [get_ports {l2_req_* l2_fill_credit}]
