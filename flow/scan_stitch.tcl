source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
read_db $build_dir/place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set chain_count 16
set band_tracks 4          ;# even, so a chain leaves and returns on the south side
set ring_band_tracks 3     ;# odd, so chain 15 runs down from the ring flops
set lockup_master DLLx1_ASAP7_75t_R
set tail_master BUFx2_ASAP7_75t_R
set first_stage_pattern {*sync.stage1_q*}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock of a register is followed back through buffers and clock gates
# to the port that drives it.
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[info exists clock_ports($start)]} {
    return $clock_ports($start)
  }
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      error "clock net [$net getName] is driven by [[$inst getMaster] getName]"
    }
    set net [$iterm getNet]
  }
  set clock_ports($start) [[lindex [$net getBTerms] 0] getName]
}

# REGISTERS BY CLOCK
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set entry [list $inst {*}[center $inst]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    ring_clk { lappend ring_flops $entry }
    clk { lappend core_flops $entry }
    default { error "[$inst getName] has an unknown clock" }
  }
}
set flop_count [expr {[llength $ring_flops] + [llength $core_flops]}]
set shortest [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$shortest + ($chain < $longer)}]
}
set ring_chain [expr {$chain_count - 1}]
if {[llength $ring_flops] >= $length($ring_chain)} {
  error "[llength $ring_flops] ring flops do not fit in one chain of $length($ring_chain)"
}

# RING FLOPS
# The ring flops are walked from scan_in[15], always to the nearest flop not
# yet taken.
lassign [port_location $block "scan_in\[$ring_chain\]"] x y
set left $ring_flops
set ring_order {}
while {[llength $left]} {
  set best 0
  set best_distance inf
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $left $best]
  set left [lreplace $left $best $best]
  lappend ring_order $entry
  lassign [lrange $entry 1 2] x y
}

# CORE BANDS
# Core flops are cut by x into one band for each chain, with as many flops as
# the chain still needs. The chains keep the west-to-east order of their pins,
# except chain 15, whose band is the one below the ring flops.
set core_flops [lsort -integer -index 1 $core_flops]
set ring_x 0
foreach entry $ring_flops {
  set ring_x [expr {$ring_x + [lindex $entry 1]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
set west_of_ring 0
foreach entry $core_flops {
  if {[lindex $entry 1] < $ring_x} {
    incr west_of_ring
  }
}
set ring_position [expr {min($chain_count - 1, $west_of_ring / $shortest)}]
set band_order {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend band_order $chain
}
set band_order [linsert $band_order $ring_position $ring_chain]

# Each band is split by x into tracks of equal count, walked north and south
# in turn.
proc serpentine {flops tracks north_first} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set track 0} {$track < $tracks} {incr track} {
    set part [lrange $flops [expr {$track * $count / $tracks}] [expr {($track + 1) * $count / $tracks - 1}]]
    set direction [expr {($track % 2 == 0) == $north_first ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 2 $direction $part]
  }
  return $order
}

set start 0
foreach chain $band_order {
  if {$chain == $ring_chain} {
    set size [expr {$length($chain) - [llength $ring_order]}]
    set band [lrange $core_flops $start [expr {$start + $size - 1}]]
    set members($chain) [concat $ring_order [serpentine $band $ring_band_tracks 1]]
  } else {
    set size $length($chain)
    set band [lrange $core_flops $start [expr {$start + $size - 1}]]
    set members($chain) [serpentine $band $band_tracks 0]
  }
  incr start $size
}

# CLOCK GATES ALONG THE CHAIN
# A scan link between registers behind two different clock gates spans the
# difference of their subtrees' insertion delays. In release 1.1's final
# layout, 62% of such links had hold buffers, against 16% of links between
# two leaf nets of one gate and 5% of links on one leaf net, and 15,346 of
# the 27,305 links between registers changed gate. So each chain, from its
# first core register, takes as its next register one of the next
# $gate_lookahead registers of the serpentine not yet taken, the nearest by
# distance plus $gate_change_cost um if it sits behind another gate. With a
# lookahead of 64 on release 1.1's placement this took the gate changes from
# 15,329 to 7,735 and the link length from 56.7 to 63.0 mm, and over three
# placements the final layouts had 7,100 to 7,800 fewer hold buffers with no
# difference in setup that the draws could resolve. But four of the seven
# routed layouts with a gate order had 0.3 to 0.4 um of clock trunk wire
# below M6, against none of three without, and the router has nothing yet
# that keeps the trunk off those layers (runs/closure_fifth.rst). A
# lookahead of 1 keeps the serpentine, and the flow keeps it until the
# trunk is held on its layers.
set gate_lookahead 1
set gate_change_cost 6 ;# um

proc clock_gate_net {inst} {
  global gate_net_of
  set net [[$inst findITerm CLK] getNet]
  set start [$net getName]
  if {[info exists gate_net_of($start)]} {
    return $gate_net_of($start)
  }
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set net [[$source findITerm A] getNet]
  }
  set gate_net_of($start) [$net getName]
}

proc order_by_gate {order lookahead change_cost} {
  set left [lrange $order 1 end]
  set result [lrange $order 0 0]
  while {[llength $left]} {
    set current [lindex $result end]
    set current_gate [clock_gate_net [lindex $current 0]]
    lassign [lrange $current 1 2] x y
    set best 0
    set best_cost inf
    set limit [expr {min($lookahead, [llength $left])}]
    for {set index 0} {$index < $limit} {incr index} {
      set entry [lindex $left $index]
      set cost [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {[clock_gate_net [lindex $entry 0]] ne $current_gate} {
        set cost [expr {$cost + $change_cost}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    lappend result [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $result
}

set units [$block getDbUnitsPerMicron]
set gate_changes 0
set link_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [expr {$chain == $ring_chain ? [llength $ring_order] : 0}]
  set core_order [order_by_gate [lrange $members($chain) $head end] $gate_lookahead \
    [expr {$gate_change_cost * $units}]]
  set members($chain) [concat [lrange $members($chain) 0 [expr {$head - 1}]] $core_order]
  set previous {}
  foreach entry $members($chain) {
    if {[llength $previous]} {
      if {[clock_gate_net [lindex $entry 0]] ne [clock_gate_net [lindex $previous 0]]} {
        incr gate_changes
      }
      incr link_length [expr {abs([lindex $entry 1] - [lindex $previous 1]) + abs([lindex $entry 2] - [lindex $previous 2])}]
    }
    set previous $entry
  }
}

# SYNCHRONIZER TAILS
# A chain never ends on a synchronizer's first stage: the last flop that is
# not one moves to the end.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {[llength $members($chain)] - 1}]
  set index $last
  while {[string match $first_stage_pattern [[lindex $members($chain) $index 0] getName]]} {
    incr index -1
  }
  if {$index != $last} {
    set entry [lindex $members($chain) $index]
    set members($chain) [linsert [lreplace $members($chain) $index $index] end $entry]
  }
}

# SCAN OUTPUT TIES
# Synthesis drives each scan output from a tie cell, through buffers. The
# whole cone goes, down to the port's own net.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set doomed {}
  set nets {}
  set driver [$port_net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      error "scan_out\[$chain\] is driven by $master"
    }
    lappend doomed $inst
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set upstream [$input getNet]
    if {[llength [$upstream getITerms]] != 2 || [llength [$upstream getBTerms]]} {
      error "scan_out\[$chain\] shares its driver with other loads"
    }
    lappend nets $upstream
    set driver [$upstream getFirstOutput]
  }
  foreach inst $doomed {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# STITCHING
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Each scan input gets a buffer at its pin, as every other port did at
# placement, so that the shift-mode hold repair has a net of its own to pad.
set head_master BUFx2_ASAP7_75t_R
set lockup_name scan_lockup_latch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [odb::dbInst_create $block [$db findMaster $head_master] "scan_in_buffer_$chain"]
  [$head findITerm A] connect $port_net
  set previous [output_net $head Y]
  lassign [port_location $block "scan_in\[$chain\]"] x y
  set core [$block getCoreArea]
  $head setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $head setPlacementStatus PLACED
  set index 0
  foreach entry $members($chain) {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr index
    if {$chain == $ring_chain && $index == [llength $ring_order]} {
      set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] $lockup_name]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set previous [output_net $lockup Q]
      set box [$inst getBBox]
      $lockup setLocation [$box xMax] [$box yMin]
      $lockup setPlacementStatus PLACED
      set lockup_after [$inst getName]
    }
  }
  set tail [odb::dbInst_create $block [$db findMaster $tail_master] "scan_out_buffer_$chain"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set box [[lindex $members($chain) end 0] getBBox]
  $tail setLocation [$box xMax] [$box yMin]
  $tail setPlacementStatus PLACED
}

# SCAN ENABLE
# Every flop's SE and every clock gate's SE goes straight onto scan_en, and
# the tree that synthesis and placement built is taken out. Gates inferred by
# synthesis come with SE tied low, so their tie cells go too.
set scan_enable [$block findNet scan_en]
set pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    lappend pins [$inst findITerm SE]
  }
}
set tree {}
set queue [list $scan_enable 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend tree $inst
      lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
    } elseif {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
      error "scan_en reaches [$inst getName] ($master) at [[$iterm getMTerm] getName]"
    }
  }
}
set ties {}
foreach iterm $pins {
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    set source [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$source ne "NULL" && [string match TIELO* [[$source getMaster] getName]]} {
      dict set ties $source $net
    } elseif {$source eq "NULL" || [lsearch -exact $tree $source] < 0} {
      error "[[$iterm getInst] getName]/SE is driven by [$net getName]"
    }
  }
  $iterm disconnect
}
foreach inst $tree {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set ties_removed 0
dict for {inst net} $ties {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
foreach iterm $pins {
  $iterm connect $scan_enable
}

# REPAIR
# scan_en is held by case analysis in the functional constraints. The case
# is lifted for the repair alone, so that scan_en gets its buffer tree and
# the new chain links, scan_in and scan_out nets are buffered where long.
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design

# LEGALIZATION
source $build_dir/rules/padding.tcl
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SCAN ENABLE TREE
set buffers 0
set queue [list $scan_enable]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      incr buffers
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# LIMITS
# Checked while scan_en is still free, so that its tree is timed as well.
set limits $build_dir/stitch_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set_case_analysis 0 [get_ports scan_en]
set violations 0
set stream [open $limits]
foreach line [split [read $stream] \n] {
  if {[string match *VIOLATED* $line]} {
    incr violations
  }
}
close $stream

# REPORT
set report [open $build_dir/stitch.rpt w]
puts $report "flops $flop_count, ring flops [llength $ring_flops], chains $chain_count"
puts $report [format "%-6s %-7s %-45s %s" chain length first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report [format "%-6d %-7d %-45s %s" $chain [llength $members($chain)] \
    [[lindex $members($chain) 0 0] getName] [[lindex $members($chain) end 0] getName]]
}
puts $report "lockup latch $lockup_name ($lockup_master) after $lockup_after on [[[$lockup findITerm CLK] getNet] getName]"
puts $report "scan_en buffers $buffers, sinks [llength $pins], tie cells removed $ties_removed"
puts $report "links between registers behind different clock gates $gate_changes (next of $gate_lookahead, $gate_change_cost um a change)"
puts $report [format "link length between register centers %.1f mm" [expr {$link_length / double($units) / 1000.0}]]
puts $report "slew, capacitance and fanout violations $violations"
close $report
if {$violations} {
  error "$violations slew, capacitance or fanout violations, see $limits"
}

# SUPPLY PINS
# The lockup latch and the scan output buffers are created here, after the
# grid, so their supply pins are tied now.
global_connect

# SCAN INPUT BUFFERS
# Setup repair sees no timing on the scan paths while scan_en is held low,
# and took nine of the sixteen scan input buffers out in the first run with
# them, so from here on they are held as they are.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  [$block findInst "scan_in_buffer_$chain"] setDoNotTouch 1
}

write_db $build_dir/stitch.odb
write_def $build_dir/stitch.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/stitch.v
exit 0
