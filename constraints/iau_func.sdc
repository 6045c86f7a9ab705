set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.tcl

# MODE
# In operation the scan controls are tied low outside the block.
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]   ;# clock gates follow their enables

set west_load 5
set east_load 2
set other_load 3
source $constraints_dir/electrical.tcl
source $constraints_dir/derates.tcl

# BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set request_in_max 360
set request_out_max 405
set l2_in_max 315
set l2_out_max 315
set ring_in_max 2000
set ring_out_max 2000

source $constraints_dir/ports_request.tcl
source $constraints_dir/ports_l2.tcl
source $constraints_dir/ports_ring.tcl
source $constraints_dir/ports_reset.tcl
source $constraints_dir/crossings.tcl

# SCAN PORTS
# Scan data moves only while scan_en is high, which this mode holds low, so
# the chain ends carry nothing that a functional path must meet. The delays
# only mark the ports as constrained. Each scan input is timed against the
# clock of the chain it starts, as in shift mode: chain 15 starts on the
# ring clock's ready synchronizer, so scan_in[15] refers to ring_clk and its
# path stays inside that clock instead of crossing from clk unbounded.
set_input_delay {*}$core_outside 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$ring_outside 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
