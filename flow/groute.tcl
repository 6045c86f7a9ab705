source [file dirname [info script]]/settings.tcl
set both_corners 1
source [file dirname [info script]]/read.tcl
# The router works at high effort in this session (tools/README.rst).
source $::env(FLOW_HOOKS)/effort.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/thresholds.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source $build_dir/rules/padding.tcl
source $build_dir/rules/trunk_rule.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRUNK LAYERS
# The trunk nets are held to M6 and M7 net by net, through the tools' hook,
# because the clock layer range above also admits nets that reach registers.
set trunk [trunk_nets [ord::get_db_block] clk]
source $::env(FLOW_HOOKS)/trunk_layers.tcl

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build_dir/groute_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
unset_dont_use $slvt_cells
repair_timing -setup
set_dont_use $slvt_cells
recover_slvt [ord::get_db_block] $slvt_margins
puts [slvt_share [ord::get_db_block]]
unset_dont_use $hold_cells
repair_timing -hold
set_dont_use $hold_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
exit 0
