set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_shift.tcl

# MODE
# Resets are held inactive so that shift paths are the only ones clocked.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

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
