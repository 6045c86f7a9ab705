# Repairs setup, hold and the electrical limits on the extracted routed
# design in rounds: each round repairs, routes the nets it touched, extracts
# them again, and is taken back if it lost. Reads $routed_setup_margin,
# $routed_hold_margin, $routed_rounds, $rules_file and $signal_layers.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -rounds $routed_rounds -more_rounds -all_gains \
  -extract_args [list -ext_model_file $rules_file] \
  -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
