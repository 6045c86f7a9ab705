source [file dirname [info script]]/settings.tcl
set both_corners 1
source [file dirname [info script]]/read.tcl
# The router works at high effort in this session (tools/README.rst).
source $::env(FLOW_HOOKS)/effort.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/thresholds.tcl
read_db $build_dir/stitch.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source $build_dir/rules/padding.tcl
source $build_dir/rules/trunk_rule.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $build_dir/cts.rpt w]

# ROOT-LEVEL GATES
# Each gate moves to the centroid of what it clocks. The tree builder then
# places the gates of the tree itself (the residency gate ended at the same
# place from two starting points, runs/closure_sixth.rst), so the move sets
# its starting point and not the gates' final places.
set gates [root_gates $block [trunk_nets $block clk]]
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  puts $report [format "gate %-50s %6d sinks" [$gate getName] $count]
}
detailed_placement

# SCAN ENABLE
# The gates moved, so the scan enable tree is repaired again with its case
# lifted. The margin keeps the gates' SE pins under the slew limit once the
# wires are routed.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# SRAM CLOCK PINS
# The macros are taken off the clock before the tree is built, so that their
# large clock pins do not weigh on the register tree, and are hung back on it
# below.
set db [ord::get_db]
set sram_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_roots $inst [[$pin getNet] getName]
  $pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
report_clock_skew > $build_dir/cts_skew_built.rpt

# The tree's buffers and the clock gates keep their size and threshold from
# here on. In a trial, setup repair resized and swapped tree buffers and the
# skew grew from about 30 ps to over 100 ps.
set protected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]] || [string match ICG* $master]} {
    $inst setDoNotTouch 1
    incr protected
  }
}
puts $report "clock cells held as they are: $protected"

# SRAM CLOCKS
# The macros ask 50 ps of hold at every input. Each one is clocked through
# buffers of its own, tapped from the tree of its domain where the arrival is
# that much ahead of the registers' mean, so the tree rather than a row of
# hold buffers gives the margin. A macro behind a root gate taps that gate's
# subtree, so the netlist keeps one gate for each enable. Each round
# measures the macro's clock and retakes the tap by the miss.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival_of {iterm} {
  set value [get_property [pin_of $iterm] arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}
proc tap_nets {net depth} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $depth < 64} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend nets {*}[tap_nets [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && abs($value) < 1e20} {
    lappend arrivals $value
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_aim [expr {$register_mean - $sram_clock_lead}]
puts $report [format "register mean arrival %.1f ps, SRAM clock aim %.1f ps" $register_mean $sram_aim]

proc tap_candidates {net} {
  set candidates {}
  foreach tap_net [tap_nets $net 0] {
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [arrival_of $driver]
    if {$arrival eq ""} continue
    set box [[$driver getInst] getBBox]
    lappend candidates [list $tap_net $arrival [$box xMin] [$box yMin]]
  }
  return $candidates
}
set sram_tap_reach 100.0   ;# um of wire for each tap buffer
proc chain_length {distance} {
  expr {max(1, int(ceil($distance / $::sram_tap_reach)))}
}
proc best_tap {candidates x y aim extra units} {
  set best ""
  set best_cost inf
  foreach candidate $candidates {
    lassign $candidate net arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
    set delay [expr {[chain_length $distance] * $::sram_tap_delay + $extra}]
    set cost [expr {abs($arrival + $delay - $aim) + $::sram_tap_per_micron * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# A tap is a chain of buffers from the tapped net to the macro, one for each
# stretch of sram_tap_reach, placed evenly along the way, so that a macro in
# a gated domain can take its clock from that domain's own subtree.
proc place_tap {block sram index chain candidate x y units} {
  lassign $candidate net arrival driver_x driver_y
  set pin [$sram findITerm clk]
  $pin disconnect
  foreach cell $chain {
    set old_net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old_net
  }
  set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
  set count [chain_length $distance]
  set chain {}
  set input_net $net
  for {set step 1} {$step <= $count} {incr step} {
    set cell [odb::dbInst_create $block $::buffer_master "sram_clock_buffer_${index}_$step"]
    set output_net [odb::dbNet_create $block "sram_clock_${index}_$step"]
    $output_net setSigType CLOCK
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $output_net
    set share [expr {($step - 0.5) / $count}]
    $cell setLocation [expr {round($driver_x + $share * ($x - $driver_x))}] [expr {round($driver_y + $share * ($y - $driver_y))}]
    $cell setPlacementStatus PLACED
    lappend chain $cell
    set input_net $output_net
  }
  $pin connect $input_net
  return $chain
}

set buffer_master [$db findMaster $sram_tap_buffer]
set units [$block getDbUnitsPerMicron]
set taps {}
set index 0
foreach {sram root_name} $sram_roots {
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set taps $sram [list $index [tap_candidates [$block findNet $root_name]] $x $y {} 0.0 {} inf]
  incr index
}

# Each round takes the delay beyond the chain's own that the last round
# measured, and the best round of each macro is kept.
for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
  dict for {sram tap} $taps {
    lassign $tap index candidates x y chain extra best best_miss
    set chosen [best_tap $candidates $x $y $sram_aim $extra $units]
    set chain [place_tap $block $sram $index $chain $chosen $x $y $units]
    dict set taps $sram [list $index $candidates $x $y $chain $extra $best $best_miss]
    dict set chosen_tap $sram $chosen
  }
  detailed_placement
  estimate_parasitics -placement
  set worst 0.0
  dict for {sram tap} $taps {
    lassign $tap index candidates x y chain extra best best_miss
    set chosen [dict get $chosen_tap $sram]
    set clock [arrival_of [$sram findITerm clk]]
    set miss [expr {$clock - $sram_aim}]
    set extra [expr {$clock - [lindex $chosen 1] - [llength $chain] * $sram_tap_delay}]
    if {abs($miss) < abs($best_miss)} {
      set best $chosen
      set best_miss $miss
    }
    dict set taps $sram [list $index $candidates $x $y $chain $extra $best $best_miss]
    set worst [expr {max($worst, abs($miss))}]
  }
  puts $report [format "round %d: worst SRAM clock %.1f ps off its aim" $round $worst]
}
dict for {sram tap} $taps {
  lassign $tap index candidates x y chain extra best
  set chain [place_tap $block $sram $index $chain $best $x $y $units]
  dict set taps $sram [list $index $candidates $x $y $chain]
}
detailed_placement
estimate_parasitics -placement
global_connect
dict for {sram tap} $taps {
  lassign $tap index candidates x y chain
  foreach cell $chain {
    $cell setDoNotTouch 1
  }
  set arrival [arrival_of [$sram findITerm clk]]
  set tapped [[[lindex $chain 0] findITerm A] getNet]
  puts $report [format "sram %-58s tap %-30s %d buffers, clock %6.1f ps, %+6.1f ps from the register mean" \
    [$sram getName] [$tapped getName] [llength $chain] $arrival [expr {$arrival - $register_mean}]]
}

# SETUP REPAIR
# Port budgets count from the mean clock arrival of the finished tree, SRAM
# taps included.
read_sdc $sdc_func
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup
set_dont_use $slvt_cells
puts $report "[slvt_share $block] after setup repair"
recover_slvt $block $slvt_margins
puts $report "[slvt_share $block] after the slack was given back"

# TRUNK RULE
set trunk [trunk_nets $block clk]
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
puts $report "trunk nets: [llength $trunk]"

# HOLD REPAIR
# The platform bars its weak cells, delay cells among them. Hold repair alone
# may use the delay cells, each worth two or three small buffers.
read_sdc $sdc_func
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold

# SHIFT HOLD
# Scan inputs have no minimum input delay in shift mode, so the first flop of
# each chain misses hold there. Buffers on the scan paths leave the functional
# paths alone, because scan_en is held low in that mode.
# The functional constraints make the scan ports false paths, which reading
# the shift constraints over them does not take back.
set sdc_shift [file normalize [file dirname [info script]]/../constraints/iau_shift.sdc]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $sdc_shift
repair_timing -hold
set_dont_use $hold_cells
read_sdc $sdc_func
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# PORT REGISTERS
# The tree is held to the port skew limit here, at the slow corner with
# estimated wires, so that no layout goes on to routing with a port register
# outside it. The clock report judges the routed tree at both corners.
source [file dirname [info script]]/interfaces.tcl
set macro_names [lsort -unique [lmap {sram root} $sram_roots {[$sram getMaster] getName}]]
foreach clock {clk ring_clk} {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e20} {
      dict set arrival_of_register [get_full_name [get_cells -of_objects $pin]] [list $clock $value]
      lappend values $value
    }
  }
  dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set clock_limit $clock [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}
set port_misses 0
foreach {interface patterns} $interfaces {
  set worst 0.0
  foreach name [port_registers $patterns] {
    if {![dict exists $arrival_of_register $name]} continue
    lassign [dict get $arrival_of_register $name] clock value
    set offset [expr {$value - [dict get $clock_mean $clock]}]
    if {abs($offset) > [dict get $clock_limit $clock]} {
      incr port_misses
    }
    set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
  }
  puts $report [format "port registers %-11s worst %+6.1f ps against %.1f ps" $interface $worst [dict get $clock_limit $clock]]
}
if {$port_misses} {
  error "$port_misses port registers outside the port skew limit on the estimated tree"
}

puts $report "worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, estimated"
puts $report [slvt_share $block]
close $report
report_clock_skew >> $build_dir/cts.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
exit 0
