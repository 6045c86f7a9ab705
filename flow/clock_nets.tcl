# Returns the trunk nets at and below net: those on a path through buffers
# and inverters to the clock pin of a clock gate. Nets already seen count
# once, so a net that feeds logic twice is not walked twice.
proc trunk_below {net depth} {
  global trunk_seen root_gate_pattern
  set name [$net getName]
  if {[info exists trunk_seen($name)]} {
    return {}
  }
  set trunk_seen($name) 1
  set below {}
  set gate 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK" && [string match $root_gate_pattern [$inst getName]]} {
      set gate 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A" && $depth < 64} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend below {*}[trunk_below [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {$gate || [llength $below]} {
    lappend below $name
  }
  return $below
}

# Returns the clock trunk of a root port.
proc trunk_nets {block port} {
  global trunk_seen
  array unset trunk_seen
  trunk_below [[$block findBTerm $port] getNet] 0
}

# Returns the root-level clock gates: those whose clock pin is on the trunk.
proc root_gates {block trunk} {
  global root_gate_pattern
  set gates {}
  foreach name $trunk {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match $root_gate_pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

# Returns {buffer input_net} for each buffer below net whose output reaches a
# register, the last level of the tree.
proc leaf_buffers {net depth} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || $depth > 64} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set below [leaf_buffers [$out getNet] [expr {$depth + 1}]]
      if {[llength $below]} {
        lappend leaves {*}$below
      } else {
        lappend leaves [list $inst $net]
      }
    }
  }
  return $leaves
}

# Returns the share of standard cells on SLVT, as a line for a report.
proc slvt_share {block} {
  set total 0
  set fast 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match $::slvt_cells [$master getName]]} {
      incr fast
    }
  }
  format "SLVT %d of %d standard cells (%.2f%%, cap %.1f%%)" $fast $total [expr {100.0 * $fast / max(1, $total)}] $::slvt_cap
}
