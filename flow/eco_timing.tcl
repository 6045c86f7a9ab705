source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/eco_report.tcl
set stage $::env(FLOW_STAGE)

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file dirname [info script]]/corners.tcl

# PARASITICS
# Routed stages are extracted. Earlier ones are estimated from placement,
# because their global routes are not kept in the database.
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_func

# REPORTS
set out $build_dir/reports/$stage
file mkdir $out
set channel [open $out/corners.txt w]
report_corners $stage $channel
report_hold_groups $stage $channel
close $channel
set channel [open $out/hold_owners.txt w]
foreach corner $corners {
  report_hold_owners $corner $channel
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $out/hold_$corner.rpt
}
close $channel
exit 0
