# PORT INTERFACES
# Ports of each interface, whose registers must lie within the port skew
# limit of their clock's mean arrival.
set interfaces {
  request    {req_valid req_op* req_rid* req_tag* req_mask* req_addr* req_operand* req_compare* req_ready}
  response   {rsp_valid rsp_tag* rsp_status* rsp_data* rsp_credit}
  l2_request {l2_req_valid l2_req_write l2_req_id* l2_req_line* l2_req_data* l2_req_credit}
  l2_fill    {l2_fill_valid l2_fill_id* l2_fill_data* l2_fill_credit}
  ring_in    {ring_rst_n ring_in_valid ring_in_data* ring_node_id*}
  ring_out   {ring_out_valid ring_out_data*}
}

# Instance names of the registers that an interface's inputs feed or that
# drive its outputs.
proc port_registers {patterns} {
  set names {}
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      dict set names [file dirname [get_full_name $pin]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set names [file dirname [get_full_name $pin]] 1
    }
  }
  dict keys $names
}
