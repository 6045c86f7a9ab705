set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_shift.tcl

# MODE
# The tester holds both resets inactive so that only shift paths are clocked.
set_case_analysis 1 [get_ports test_mode]  ;# resets taken straight from the ports
set_case_analysis 1 [get_ports scan_en]    ;# flops shift and clock gates open
set_case_analysis 1 [get_ports rst_n]      ;# core reset held inactive
set_case_analysis 1 [get_ports ring_rst_n] ;# ring reset held inactive

# The tester's loads are at least 3 fF on every port.
set west_load 5
set east_load 3
set other_load 3
source $constraints_dir/electrical.tcl
source $constraints_dir/derates.tcl

# BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set request_in_max 2000
set request_out_max 2000
set l2_in_max 2000
set l2_out_max 2000
set ring_in_max 2000
set ring_out_max 2000
set scan_in_max 2000
set scan_out_max 2000

source $constraints_dir/ports_request.tcl
source $constraints_dir/ports_l2.tcl
source $constraints_dir/ports_ring.tcl
source $constraints_dir/ports_scan.tcl
source $constraints_dir/crossings.tcl
