source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/eco_report.tcl
source [file dirname [info script]]/thresholds.tcl
set_thread_count $threads
# The router works at high effort in this session (tools/README.rst).
source $::env(FLOW_HOOKS)/effort.tcl

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file dirname [info script]]/corners.tcl

read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source $build_dir/rules/padding.tcl
source $build_dir/rules/trunk_rule.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk [trunk_nets [ord::get_db_block] clk]
source $::env(FLOW_HOOKS)/trunk_layers.tcl
set block [ord::get_db_block]
set report [open $build_dir/setup.rpt w]

# EXTRACTED PARASITICS
# One set of rules serves both corners, as in the hold ECO.
set rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/setup_before.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/setup_before.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
report_corners before $report
puts $report "[slvt_share $block] before"

# REPAIR ON EXTRACTED WIRES
# Repair before routing sees estimated wires: release 1.0 was 42.7 ps short
# at SS at global route and 58.3 ps short once routed, extracted and held
# by the hold ECO. This last stage repairs on the extracted design, in
# rounds that each route and extract again what they changed and are taken
# back if they lose, and it keeps hold at both corners. It follows the hold
# ECO because that ECO, run after it, padded ends that met hold narrowly and
# took the setup it had won back to -59.4 ps. SLVT and the delay cells are
# offered as in the repairs before routing. The clock tree keeps its cells,
# which are dont_touch from the tree stage on.
# The sign-off read the worst setup end 2.8 ps (release 1.2) and 4.8 ps
# (run 50) worse than this stage's own timing, so the repair aims at a
# margin beyond that.
set routed_setup_margin 8
set routed_slvt_margins {60 40 25 15}
set routed_hold_margin 2
set routed_rounds 6
unset_dont_use $slvt_cells
unset_dont_use $hold_cells
source $::env(FLOW_HOOKS)/routed_repair.tcl
set_dont_use $hold_cells
set_dont_use $slvt_cells
puts $report "[slvt_share $block] after the repair"

# The same cap on SLVT as before routing: cells with slack give it back.
# A swap between thresholds keeps the footprint and the wires.
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/setup_after.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/setup_after.spef
}
# Cells go back to LVT only where the margin stays: in run 50 the passes at
# 10 and 6 ps took the worst end from +0.2 to -1.9 ps, with the SLVT share
# at 8.3% against a cap of 20%.
recover_slvt $block $routed_slvt_margins $routed_setup_margin
puts $report "[slvt_share $block] after the slack was given back"
report_corners after $report

# SHIFT MODE
# The repair sees the functional constraints only, so shift-mode timing is
# reported after it as the hold ECO left it to be judged. The functional
# false paths on the scan ports are taken back first, as in the hold ECO.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc [file normalize [file dirname [info script]]/../constraints/iau_shift.sdc]
report_corners shift $report
close $report

write_db $build_dir/setup.odb
write_def $build_dir/setup.def
exit 0
