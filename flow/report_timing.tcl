source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb
set out $build_dir/reports/$stage
file mkdir $out
if {$stage ni {floorplan place stitch}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
if {$stage eq "route"} {
  # The timer sees extracted wires only through a SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/route.spef
  read_spef $out/route.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# SUMMARY
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
set summary [open $out/summary.txt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# PATHS OF INTEREST
foreach {name path} $report_paths {
  lassign $path from_kind from_pattern to_kind to_pattern
  set options {}
  if {$from_kind ne ""} {
    lappend options -from [get_$from_kind $from_pattern]
  }
  lappend options -to [get_$to_kind $to_pattern]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 {*}$options > $out/$name.rpt
}
exit 0
