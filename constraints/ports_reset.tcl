# CORE RESET
# No budget is given for rst_n. It enters a two-flop synchronizer, so half a
# core period is allowed for the wire from the port to the first stage.
set_input_delay {*}$core_outside -max 450 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
