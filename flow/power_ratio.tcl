source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# INPUTS
# One activity file a test, from the gate-level run over its steady window,
# with every pin of the netlist given its net's activity.
set layout $::env(FLOW_LAYOUT)
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
set activities [list idle $::env(POWER_IDLE_SAIF) workload $::env(POWER_WORKLOAD_SAIF)]
set scope iau_tb/dut
set ratio_limit 0.15
set typical_libs [string map {_SS_ _TT_} $slow_libs]
foreach path [concat $typical_libs [list $layout $spef] [dict values $activities]] {
  if {$path ne "" && ![file readable $path]} {
    error "cannot read $path"
  }
}
set out [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "$build_dir/reports/power"}]
file mkdir $out
set report [open $out/power_ratio.txt w]

proc say {line} {
  puts $line
  puts $::report $line
}

# Counts the pins that an activity file names.
proc activity_pins {path} {
  set file [open $path]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match {(* (T0 *) (T1 *) (TX *) (TC *))} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

# WIRES
# A routed layout has its clock tree. It is timed with its SPEF, or extracted
# here when none is given. A placed layout has estimated wires and ideal clocks.
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
set ::clock_tree_built [expr {$routed || $spef ne ""}]
read_sdc $sdc_func
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} elseif {$routed} {
  set spef $out/extracted_typical.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set wires "parasitics extracted from the layout"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement, ideal clocks"
}
say "layout [file tail $layout], $wires"

# Every pin on a net takes its activity from the file, so the general input
# setting reaches only pins that nothing drives. Those are held quiet rather
# than given the default activity.
set_power_activity -input -activity 0 -duty 0

# Each file must give every signal pin of the layout its own activity.
with_output_to_variable sources {report_activity_annotation}
if {![regexp -line {^unannotated\s+(\d+)} $sources -> layout_pins] || $layout_pins == 0} {
  error "report_activity_annotation gave no count of the layout's pins: $sources"
}

# POWER BY TEST
# Standard-cell power is the total less the macros' group.
set power [dict create]
say [format "%-9s %9s %11s %11s %11s %11s %11s" test pins total_mw macro_mw cells_mw clock_mw leakage_mw]
foreach {test activity} $activities {
  set expected [activity_pins $activity]
  with_output_to_variable annotation {read_saif -scope $scope $activity}
  if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
    error "$test: read_saif gave no count of annotated pins: $annotation"
  }
  if {$annotated != $expected || $annotated != $layout_pins} {
    error "$test: $annotated of the activity file's $expected pins were found, of the layout's $layout_pins"
  }
  with_output_to_variable table {report_power -digits 6}
  foreach group {Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $table -> internal switching leakage total]} {
      error "$test: report_power has no row $group"
    }
    dict set power $test $group [list $internal $switching $leakage $total]
  }
  set total [lindex [dict get $power $test Total] 3]
  set macro [lindex [dict get $power $test Macro] 3]
  set cells [expr {$total - $macro}]
  set leakage [expr {[lindex [dict get $power $test Total] 2] - [lindex [dict get $power $test Macro] 2]}]
  dict set power $test cells $cells
  say [format "%-9s %9d %11.4f %11.4f %11.4f %11.4f %11.4f" $test $annotated [expr {1e3 * $total}] [expr {1e3 * $macro}] \
         [expr {1e3 * $cells}] [expr {1e3 * [lindex [dict get $power $test Clock] 3]}] [expr {1e3 * $leakage}]]
  puts $report $table

  # CLOCK ACTIVITY
  # Share of cycles in which the registers of each clock see an edge, after
  # the RTL's gates and those that synthesis added.
  foreach clock {clk ring_clk} {
    set period [expr {1e-12 * [get_property [get_clocks $clock] period]}]
    set clocked 0.0
    set sinks 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set clocked [expr {$clocked + [lindex [get_property $pin activity] 0] * $period / 2.0}]
      incr sinks
    }
    if {$sinks == 0} {
      error "$test: no register is clocked by $clock"
    }
    say [format "  %-9s %6d clock pins of registers and SRAMs, clocked in %.1f%% of cycles" $clock $sinks [expr {100.0 * $clocked / $sinks}]]
  }
}

# RATIO
set idle [dict get $power idle cells]
set workload [dict get $power workload cells]
if {$workload <= 0} {
  error "workload standard-cell power is $workload W"
}
set ratio [expr {$idle / $workload}]
set verdict [expr {$ratio > $ratio_limit ? "FAIL" : "PASS"}]
say [format "%s idle standard-cell power %.3f mW is %.2f%% of the workload's %.3f mW, limit %.0f%%" \
       $verdict [expr {1e3 * $idle}] [expr {100 * $ratio}] [expr {1e3 * $workload}] [expr {100 * $ratio_limit}]]
close $report
exit [expr {$verdict eq "FAIL"}]
