source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
# The router works at high effort in this session (tools/README.rst).
source $::env(FLOW_HOOKS)/effort.tcl
read_db $build_dir/scan.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PADDING
source $build_dir/rules/padding.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1

# PORT BUFFERS
# Every port meets one buffer before any logic, so the parent sees one known
# load or driver at each pin. Ports under case analysis are skipped.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# scan_en is held by case analysis in the functional constraints, which keeps
# repair_design from buffering it. The case is lifted for the repair alone so
# that the net gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
exit 0
