source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/eco_report.tcl
source [file dirname [info script]]/clock_nets.tcl
source $build_dir/rules/reserved_tracks.tcl
source [file dirname [info script]]/tracks.tcl

# INPUTS
set layout $::env(FLOW_LAYOUT)
set spef $::env(FLOW_SPEF)
foreach path [list $layout $spef] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
set out $build_dir/reports/risks
file mkdir $out
set report [open $out/risks.txt w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file dirname [info script]]/corners.tcl
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "layout [file tail $layout], parasitics [file tail $spef]"

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} $master
}

# CLOCK SUBTREES
# Each root gate's subtree, counted in cells from its gated output to each
# sink: buffers, inverters and the leaf gates that synthesis inferred.
proc walk_clock {net depth} {
  global root_gate_pattern walk_sinks walk_cells walk_gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set through ""
    if {[is_repeater $master] && $pin eq "A"} {
      set through [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      if {[string match $root_gate_pattern [$inst getName]]} {
        lappend walk_gates [list [$inst getName] $depth]
        continue
      }
      set through [$inst findITerm GCLK]
    }
    if {$through ne "" && $through ne "NULL" && [$through getNet] ne "NULL" && $depth < 64} {
      incr walk_cells
      walk_clock [$through getNet] [expr {$depth + 1}]
    } elseif {$through eq ""} {
      lappend walk_sinks $depth
    }
  }
}

proc walk_summary {} {
  global walk_sinks walk_cells
  if {![llength $walk_sinks]} {
    return [list 0 - - $walk_cells]
  }
  list [llength $walk_sinks] [tcl::mathfunc::min {*}$walk_sinks] [tcl::mathfunc::max {*}$walk_sinks] $walk_cells
}

set walk_sinks {}
set walk_cells 0
set walk_gates {}
walk_clock [[$block findBTerm clk] getNet] 0
set trunk_sinks [walk_summary]
set gate_depths $walk_gates
say ""
say "clock subtrees of clk"
say [format "%-48s %6s %6s %6s %6s %6s" gate above sinks min max cells]
say [format "%-48s %6s %6s %6s %6s %6d" "(trunk, above the root gates)" - - - - [lindex $trunk_sinks 3]]
say [format "%-48s %6s %6d %6s %6s %6s" "(sinks on the trunk)" - [lindex $trunk_sinks 0] [lindex $trunk_sinks 1] [lindex $trunk_sinks 2] -]
set below_total 0
foreach entry [lsort -index 0 $gate_depths] {
  lassign $entry name above
  set walk_sinks {}
  set walk_cells 0
  set walk_gates {}
  walk_clock [[[$block findInst $name] findITerm GCLK] getNet] 0
  lassign [walk_summary] sinks low high cells
  incr below_total $cells
  say [format "%-48s %6d %6d %6s %6s %6d" $name $above $sinks $low $high $cells]
}
say "root gates [llength $gate_depths], cells above them [lindex $trunk_sinks 3], cells below them $below_total"

# LINE REGION
# Signal and trunk wire on M5 to M7 in the box from the op queue's east
# column to the east edge, over the line macros and a line channel above and
# below, against the free tracks there and over the whole die.
set lines {}
set queues {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match $line_pattern [$inst getName]]} {
    lappend lines [$inst getBBox]
  } elseif {[string match $queue_pattern [$inst getName]]} {
    lappend queues [$inst getBBox]
  }
}
if {![llength $lines] || ![llength $queues]} {
  error "no line or op queue macros found"
}
set die [$block getDieArea]
set region_x0 [expr {[tcl::mathfunc::max {*}[lmap box $queues {$box xMax}]] + round($macro_halo * $dbu)}]
set region_x1 [$die xMax]
set region_y0 [expr {[tcl::mathfunc::min {*}[lmap box $lines {$box yMin}]] - round($line_channel * $dbu)}]
set region_y1 [expr {[tcl::mathfunc::max {*}[lmap box $lines {$box yMax}]] + round($line_channel * $dbu)}]
set regions [dict create \
  line [list $region_x0 $region_y0 $region_x1 $region_y1] \
  die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

proc overlap {low high from to} {
  expr {max(0, min($high, $to) - max($low, $from))}
}

set tech [[ord::get_db] getTech]
set layers {M5 M6 M7}
set trunk [trunk_nets $block clk]
set trunk_set [dict create]
foreach name $trunk {
  dict set trunk_set $name 1
}
set wire [dict create]
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set net_wire [$net getWire]
  if {$net_wire eq "NULL"} continue
  set kind [expr {[dict exists $trunk_set [$net getName]] ? "trunk" : "signal"}]
  $itr begin $net_wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} continue
    set xlo [$shape xMin]
    set xhi [$shape xMax]
    set ylo [$shape yMin]
    set yhi [$shape yMax]
    dict for {region box} $regions {
      lassign $box x0 y0 x1 y1
      if {$xhi - $xlo >= $yhi - $ylo} {
        set middle [expr {($ylo + $yhi) / 2}]
        if {$middle < $y0 || $middle >= $y1} continue
        set length [overlap $xlo $xhi $x0 $x1]
      } else {
        set middle [expr {($xlo + $xhi) / 2}]
        if {$middle < $x0 || $middle >= $x1} continue
        set length [overlap $ylo $yhi $y0 $y1]
      }
      dict incr wire "$region $layer $kind" $length
    }
  }
}
set die_wire 0
foreach name $layers {
  foreach kind {signal trunk} {
    if {[dict exists $wire "die $name $kind"]} {
      incr die_wire [dict get $wire "die $name $kind"]
    }
  }
}
if {!$die_wire} {
  error "[file tail $layout] holds no routed wire on [join $layers {, }]"
}
say ""
say [format "line region %.2f to %.2f um in x, %.2f to %.2f um in y" \
  [expr {$region_x0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] \
  [expr {$region_y0 / double($dbu)}] [expr {$region_y1 / double($dbu)}]]
say [format "%-6s %-5s %7s %7s %11s %11s %9s %9s" region layer tracks free signal_um trunk_um capacity used_pct]
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  foreach name $layers {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks 0
    set free 0
    set index 0
    foreach track [preferred_tracks $block $layer] {
      set reserved [expr {[lsearch -exact {M6 M7} $name] >= 0 && $index % $reserved_every == $reserved_phase}]
      set inside [expr {$horizontal ? ($track >= $y0 && $track < $y1) : ($track >= $x0 && $track < $x1)}]
      if {$inside} {
        incr tracks
        if {!$reserved} {
          incr free
        }
      }
      incr index
    }
    set span [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set capacity [expr {double($free) * $span / $dbu}]
    set signal [expr {([dict exists $wire "$region $name signal"] ? [dict get $wire "$region $name signal"] : 0) / double($dbu)}]
    set trunk_wire [expr {([dict exists $wire "$region $name trunk"] ? [dict get $wire "$region $name trunk"] : 0) / double($dbu)}]
    say [format "%-6s %-5s %7d %7d %11.1f %11.1f %9.1f %9.1f" $region $name $tracks $free $signal $trunk_wire $capacity \
      [expr {100.0 * ($signal + $trunk_wire) / $capacity}]]
  }
}

# TIMING
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $spef
}

# A SPEF of another layout leaves nets partly annotated.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "[file tail $spef] does not fit [file tail $layout]: $annotation"
}

# Cells on a path between its start and its end, and how many of them are
# buffers or inverters.
proc path_stages {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    lappend cells [get_property $cell ref_name]
  }
  set cells [lrange $cells 1 end]
  set repeaters 0
  foreach master $cells {
    if {[is_repeater $master]} {
      incr repeaters
    }
  }
  list [llength $cells] $repeaters
}

proc register_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z_]+_/.*$} $name {} name
  regsub {/[A-Za-z_]+$} $name {} name
  return $name
}

# Worst setup path at SS of each group, with its depth.
proc report_group {label args} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "no path for $label"
  }
  set worst [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] 0]
  lassign [path_stages $worst] stages repeaters
  lassign [slack_figures max slow {*}$args] slack total count
  say [format "%-24s %8.1f %6d %6d %9d  %s -> %s" $label $slack $stages $repeaters $count \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$args \
    > $::out/[string map {" " _} $label].rpt
}

# SAME-DWORD LOOP
say ""
say "same-dword loop, setup at SS"
say [format "%-24s %8s %6s %6s %9s  %s" group slack_ps cells bufinv ends_fail "worst path"]
set lane_cells u_core.g_lane*.u_lane
report_group "whole block"
report_group "EX1 compare" -to [get_cells $lane_cells.ex2_forward*]
report_group "EX2 select and ALU" -to [get_cells $lane_cells.result_new*]
report_group "EX2 from forward select" -from [get_cells $lane_cells.ex2_forward*] -to [get_cells $lane_cells.result_new*]
report_group "EX1 line view" -to [get_cells $lane_cells.ex2_value*]

# RESIDENCY FANOUT
# Every end that a bitmap word reaches in its cycle, by register, with the
# worst slack and the deepest chain of buffers and inverters on the way.
set bitmaps [get_cells u_residency.g_bitmap*.u_bitmap.u_ram]
say ""
say "residency bitmap words, setup at SS"
say [format "%-24s %8s %6s %6s %9s  %s" group slack_ps cells bufinv ends_fail "worst path"]
report_group "from bitmap macros" -from $bitmaps
report_group "bitmap to lane status" -from $bitmaps -to [get_cells u_core.u_collide.cl_status*]
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -from $bitmaps -group_path_count 100000 -endpoint_path_count 1] {
  set name [register_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  lassign [path_stages $path_end] stages repeaters
  if {![dict exists $groups $name]} {
    dict set groups $name [list 0 $slack 0 0]
  }
  lassign [dict get $groups $name] ends worst deepest most_repeaters
  dict set groups $name [list [expr {$ends + 1}] [expr {min($worst, $slack)}] \
    [expr {max($deepest, $stages)}] [expr {max($most_repeaters, $repeaters)}]]
}
say ""
say [format "%-56s %6s %9s %7s %7s" "end register" ends worst_ps cells bufinv]
foreach {name figures} [lsort -stride 2 -index {1 1} -real $groups] {
  lassign $figures ends worst deepest most_repeaters
  say [format "%-56s %6d %9.1f %7d %7d" $name $ends $worst $deepest $most_repeaters]
}
set bitmap_nets 0
set bitmap_loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $bitmap_pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    incr bitmap_nets
    incr bitmap_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  }
}
say "bitmap output nets $bitmap_nets, loads on them $bitmap_loads"

# SRAM PATHS
# The macros have one typical view at every corner, so these figures are
# estimates.
set macros [get_cells [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
say ""
say "SRAM paths ([llength $macros] macros)"
say [format "%-12s %-6s %-5s %9s %9s %6s" direction corner check wns_ps tns_ps ends]
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    foreach direction {into out_of} filter [list [list -to [sram_pins]] [list -from $macros]] {
      lassign [slack_figures $side $corner {*}$filter] worst total count
      say [format "%-12s %-6s %-5s %9s %9.1f %6d" $direction $corner $check [format_slack $worst] $total $count]
    }
  }
}
report_checks -path_delay max -corner slow -from $macros -group_path_count 1 -format full_clock_expanded -digits 1 > $out/sram_out_of_slow.rpt
report_checks -path_delay max -corner slow -to [sram_pins] -group_path_count 1 -format full_clock_expanded -digits 1 > $out/sram_into_slow.rpt
report_checks -path_delay min -corner fast -to [sram_pins] -group_path_count 1 -format full_clock_expanded -digits 1 > $out/sram_into_fast.rpt

close $report
exit 0
