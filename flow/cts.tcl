source [file dirname [info script]]/settings.tcl
set both_corners 1
source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/clock_nets.tcl
read_db $build_dir/stitch.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
source $build_dir/rules/padding.tcl
source $build_dir/rules/trunk_rule.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $build_dir/cts.rpt w]

# ROOT-LEVEL GATES
# Each gate moves to the centroid of what it clocks, so that its subtree is
# shallow and the trunk carries the distance.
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

# SETUP REPAIR
# The constraints are read again so that port budgets count from the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
repair_timing -setup

# SRAM CLOCKS
# The macros need about 50 ps of hold at every input. Each macro's clock pin
# moves from its last-level net to the net that feeds that level's buffer,
# so the macro is clocked one buffer ahead of the registers that launch into
# it and the tree, not a row of hold buffers, gives most of that margin.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {[lsearch -exact $cts_buffers [[$buffer getMaster] getName]] < 0} continue
  set upstream [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $upstream
  incr moved
}
puts $report "sram clock pins moved one level up: $moved"

# TRUNK RULE
set trunk [trunk_nets $block clk]
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
puts $report "trunk nets: [llength $trunk]"

# HOLD REPAIR
read_sdc $sdc_func
estimate_parasitics -placement
repair_timing -hold

# SHIFT HOLD
# Scan inputs have no minimum input delay in shift mode, so the first flop of
# each chain misses hold there. Buffers on the scan paths leave the functional
# paths alone, because scan_en is held low in that mode.
set sdc_shift [file normalize [file dirname [info script]]/../constraints/iau_shift.sdc]
read_sdc $sdc_shift
repair_timing -hold
read_sdc $sdc_func
detailed_placement
check_placement -verbose
close $report
report_clock_skew >> $build_dir/cts.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
exit 0
