read_db $::env(FLOW_BUILD)/stitch.odb
set block [ord::get_db_block]

proc next_flop {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# OPEN SCAN INPUT
# The hundredth flop of chain 3 loses its SI, which splits the chain. The
# chain is followed from its port through the port's buffer.
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop NULL
while {$flop eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$flop eq "NULL"} {
    if {$next eq "NULL"} {
      error "scan_in\[3\] reaches no flop"
    }
    set net $next
  }
}
for {set step 1} {$step < 100} {incr step} {
  set flop [next_flop $flop]
}
[$flop findITerm SI] disconnect

# LOCKUP LATCH BYPASSED
set latch [$block findInst scan_lockup_latch]
set input [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch

# CHAIN ENDING ON A SYNCHRONIZER
# The core reset synchronizer's first stage leaves its place in the chain and
# becomes the chain's last flop.
set stage [$block findInst {u_core_reset_sync.stage1_q$_DFF_P_}]
set before [[$stage findITerm SI] getNet]
set after [next_flop $stage]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $before
set last $after
while {[next_flop $last] ne "NULL"} {
  set last [next_flop $last]
}
foreach iterm [[[$last findITerm QN] getNet] getITerms] {
  if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect [[$stage findITerm QN] getNet]
  }
}
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect [[$last findITerm QN] getNet]

write_db $::env(FLOW_BUILD)/broken_chains.odb
exit 0
