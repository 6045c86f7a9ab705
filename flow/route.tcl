source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
# The router works at high effort in this session (tools/README.rst).
source $::env(FLOW_HOOKS)/effort.tcl
source [file dirname [info script]]/clock_nets.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source $build_dir/rules/trunk_rule.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRUNK LAYERS
# The trunk nets are held to M6 and M7 net by net, through the tools' hook,
# because the clock layer range above also admits nets that reach registers.
set trunk [trunk_nets [ord::get_db_block] clk]
source $::env(FLOW_HOOKS)/trunk_layers.tcl

# DETAILED ROUTE
# The global routes are not kept in the database, so they are made again
# from the same placement first.
global_route -congestion_iterations 50 -allow_congestion
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $build_dir/route.odb
write_def $build_dir/route.def
exit 0
