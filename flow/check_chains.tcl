source [file dirname [info script]]/settings.tcl
set stitched_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/stitch.odb"}]
read_db $stitched_db
set block [ord::get_db_block]
set failures 0
set chain_count 16
set ring_chain 15
set first_stage_pattern {*sync.stage1_q*}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# Scan successors of a net: SI pins, latch inputs and scan outputs, reached
# directly or through buffers and inverters.
proc successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[successors [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# REGISTERS
set flops {}
set open_si {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  lappend flops $inst
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_si [$inst getName]
  }
  if {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
    lappend ring_flops $inst
  }
}

# CHAINS
# Each chain is followed from scan_in[k] until it reaches a scan output.
set complete 0
set broken {}
set lengths {}
set visited [dict create]
set last_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set order {}
  set end "an open output"
  while {$net ne "NULL"} {
    set next [successors $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after [llength $order] cells"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      set end "a loop at [$target getName]"
      break
    }
    dict set visited $target $chain
    lappend order [list $kind $target]
    set net [[$target findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  set chain_order($chain) $order
  set flop_total 0
  foreach item $order {
    if {[lindex $item 0] eq "flop"} {
      incr flop_total
    }
  }
  if {$end eq "scan_out\[$chain\]"} {
    incr complete
    lappend lengths $flop_total
    lappend last_flops [[lindex $order end 1] getName]
  } else {
    lappend broken "$chain ($end)"
  }
}
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr scan_ports
  }
}
verdict "chain count" [expr {$complete == $chain_count && $scan_ports == $chain_count}] \
  "$complete of $scan_ports chains reach their scan output[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"

set on_chains 0
dict for {inst chain} $visited {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr on_chains
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict "chain balance" [expr {[llength $lengths] == $chain_count && $spread >= 0 && $spread <= 1 && $on_chains == [llength $flops]}] \
  [format "lengths %s to %s, %d of %d flops on complete chains" \
    [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : "-"}] \
    [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : "-"}] $on_chains [llength $flops]]

verdict "scan inputs" [expr {![llength $open_si]}] \
  "SI open on [llength $open_si] flops[expr {[llength $open_si] ? ", such as [lindex $open_si 0]" : ""}]"

# RING HEAD
# Chain 15 takes every ring flop first, then one lockup latch on the ring
# clock, then core flops only.
set ring_count [llength $ring_flops]
set order $chain_order($ring_chain)
set head_ok 1
foreach item [lrange $order 0 [expr {$ring_count - 1}]] {
  lassign $item kind inst
  if {$kind ne "flop" || [lsearch -exact $ring_flops $inst] < 0} {
    set head_ok 0
  }
}
set latch [lindex $order $ring_count]
set latch_name "none"
if {[lindex $latch 0] ne "latch"} {
  set head_ok 0
} else {
  set latch_inst [lindex $latch 1]
  set latch_name [$latch_inst getName]
  if {[clock_port [[$latch_inst findITerm CLK] getNet]] ne "ring_clk"} {
    set head_ok 0
  }
}
set latches 0
foreach chain [array names chain_order] {
  foreach item $chain_order($chain) {
    if {[lindex $item 0] eq "latch"} {
      incr latches
    }
  }
}
foreach item [lrange $order [expr {$ring_count + 1}] end] {
  if {[lindex $item 0] ne "flop" || [lsearch -exact $ring_flops [lindex $item 1]] >= 0} {
    set head_ok 0
  }
}
verdict "ring head" [expr {$head_ok && $ring_count > 0 && $latches == 1 && [llength $order] > $ring_count + 1}] \
  "$ring_count ring flops, then $latch_name, $latches lockup latches on all chains"

# CHAIN ENDS
set first_stage_ends {}
foreach name $last_flops {
  if {[string match $first_stage_pattern $name]} {
    lappend first_stage_ends $name
  }
}
verdict "chain ends" [expr {[llength $last_flops] == $chain_count && ![llength $first_stage_ends]}] \
  "[llength $last_flops] chain ends, [llength $first_stage_ends] on a synchronizer's first stage[expr {[llength $first_stage_ends] ? " ([lindex $first_stage_ends 0])" : ""}]"

# SCAN ENABLE
# Every flop and clock gate takes SE from scan_en, through buffers or an even
# number of inverters.
set reached 0
set wrong 0
set queue [list [$block findNet scan_en] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      incr reached
    } else {
      incr wrong
    }
  }
}
set enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    incr enables
  }
}
verdict "scan enable" [expr {$reached == $enables && !$wrong}] \
  "$reached of $enables SE pins on scan_en, $wrong other loads"

puts [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
