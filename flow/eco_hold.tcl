source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/eco_report.tcl
set_thread_count $threads
# The router works at high effort in this session (tools/README.rst).
source $::env(FLOW_HOOKS)/effort.tcl

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file dirname [info script]]/corners.tcl

read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source $build_dir/rules/padding.tcl
source $build_dir/rules/trunk_rule.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk [trunk_nets [ord::get_db_block] clk]
source $::env(FLOW_HOOKS)/trunk_layers.tcl
set block [ord::get_db_block]
set report [open $build_dir/eco.rpt w]

# EXTRACTED PARASITICS
# The timer sees extracted wires only through SPEF, read once for each
# corner. ASAP7 has one set of rules, so both corners get the same file.
proc extract_for_timing {name} {
  global platform_dir build_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
extract_for_timing eco_before

# The constraints follow the parasitics, so that the port budgets count from
# the mean clock arrival on the extracted tree.
set ::clock_tree_built 1
read_sdc $sdc_func
report_corners before $report
report_hold_groups before $report

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# HOLD REPAIR
# The margin covers what routing the new cells does to their own nets and to
# the clock wires beside them, which the repair can only estimate. In run 9 a
# margin of 5 ps took 10,398 delay cells for 8 ends that missed, nearly all
# for ends at FF that met by under 5 ps, so it is 2 ps.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]
global_route -start_incremental

# SLEW
# scan_en is held by case analysis in the functional constraints, which hides
# its tree from repair_design. The case is lifted for this repair, which in
# the first full pass found the enable 0.54 ns slow at SS against 0.32.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  unset_dont_use $slvt_cells
  repair_timing -setup -skip_cell_moves -few_cells
  set_dont_use $slvt_cells
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose

# SHIFT HOLD
# Scan inputs have no minimum input delay in shift mode, and the routed
# wires left the first flops of some chains short of hold there. Buffers on
# the scan paths leave the functional paths alone.
# The functional constraints make the scan ports false paths, and reading
# the shift constraints over them does not take that back, so it is taken
# back first. Without this the repair never saw the scan inputs, which
# missed by 82 ps at SS in the sign-off of the first release run.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc [file normalize [file dirname [info script]]/../constraints/iau_shift.sdc]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# SCAN INPUT HOLD
# A scan input's budget counts from a reference register that the first
# flop of a chain can follow by 60 ps. Any scan input that the repair leaves
# short gets delay cells after its buffer, one at a time, until the path
# meets the hold margin at both corners.
proc scan_input_slack {port} {
  set worst inf
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -through [get_ports $port] -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set delay_master [[ord::get_db] findMaster [lindex $hold_cells end]]
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_in\[$chain\]"
  set head [$block findInst "scan_in_buffer_$chain"]
  set count 0
  while {[set slack [scan_input_slack $port]] < $hold_margin} {
    if {$count == 8} {
      error "$port still misses shift-mode hold by [format %.1f $slack] ps after $count delay cells"
    }
    set net [[$head findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $head} {
        lappend loads $iterm
      }
    }
    set cell [odb::dbInst_create $block $delay_master "scan_in_delay_${chain}_$count"]
    set delayed [odb::dbNet_create $block "scan_in_delay_${chain}_$count"]
    foreach load $loads {
      $load disconnect
      $load connect $delayed
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $cell setLocation {*}[$head getLocation]
    $cell setPlacementStatus PLACED
    incr count
  }
  if {$count} {
    puts $report [format "scan input %-12s %d delay cells, shift hold slack %.1f ps" $port $count $slack]
  }
}
global_connect
read_sdc $sdc_func

# NEW AND CHANGED CELLS
set added {}
set changed {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    dict set moving $name 1
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
    dict set moving $name 1
  }
}
puts $report "cells added [llength $added], resized or moved [llength $changed]"
set masters {}
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $report [format "  %-24s %5d" $master $count]
}

# PLACEMENT OF THE NEW CELLS
# Every other placed cell is locked while the rows are legalized, so only
# the new and resized cells move, and then released.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF THE TOUCHED NETS
set touched {}
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets rerouted [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
set drc [open $build_dir/eco_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
puts $report "router violations $violations"

# TIMING AFTER
extract_for_timing eco_after
report_corners after $report
report_hold_groups after $report
foreach corner $corners {
  report_hold_owners $corner $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $build_dir/eco_hold_$corner.rpt
}
close $report

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
exit 0
