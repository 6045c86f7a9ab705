# SCAN CHAINS IN SHIFT
# Chain 15 starts at the ring flops and ends in core flops behind a lockup latch.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max $scan_in_max $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$ring_outside -max $scan_in_max [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max $scan_out_max [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
