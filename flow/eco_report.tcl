# Worst slack, total negative slack and failing ends at one corner, in ps.
# side is max or min; the rest are report_checks filters such as -to PINS.
proc slack_figures {side corner args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
  }
  if {$worst eq ""} {
    return [list none 0.0 0]
  }
  list $worst $total [llength $failing]
}

proc format_slack {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

# Setup and hold at each corner, one line each, to the log and to channel.
proc report_corners {label channel} {
  global corners
  foreach corner $corners {
    set line [format "%-6s %-4s" $label $corner]
    foreach side {max min} check {setup hold} {
      lassign [slack_figures $side $corner] worst total count
      append line [format "  %s_wns_ps %7s %s_tns_ps %9.1f %s_ends %5d" $check [format_slack $worst] $check $total $check $count]
    }
    puts $line
    puts $channel $line
  }
  flush $channel
}

# Input pins of the SRAMs, clock aside.
proc sram_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend names [$iterm getName]
      }
    }
  }
  get_pins $names
}

# Hold at the SRAMs and the port registers, at each corner.
proc report_hold_groups {label channel} {
  global corners
  set groups [list \
    sram_inputs [list -to [sram_pins]] \
    from_inputs [list -from [all_inputs]] \
    to_outputs [list -to [all_outputs]]]
  foreach corner $corners {
    foreach {name filter} $groups {
      lassign [slack_figures min $corner {*}$filter] worst total count
      set line [format "%-6s %-4s hold %-12s wns_ps %7s tns_ps %9.1f ends %5d" $label $corner $name [format_slack $worst] $total $count]
      puts $line
      puts $channel $line
    }
  }
  flush $channel
}

# Failing hold ends at one corner, counted by register or SRAM pin bus.
proc report_hold_owners {corner channel} {
  set count {}
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub {\$_[A-Z_]+_/} $name {/} name
    dict incr count $name
  }
  foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
    puts $channel [format "%-4s %5d %s" $corner $number $name]
  }
  flush $channel
}
