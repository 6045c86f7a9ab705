# Gives cells on SLVT back to LVT where their slack allows it. Each margin in
# turn sets the setup slack that a cell and the drivers of its inputs must
# have to go back, since the LVT twin's input pins load those drivers a
# little differently. Cells that went back and now sit on a path with less
# slack than guard (0 unless given), and less than it had, return to SLVT.
# Returns the count of cells given back.
proc recover_slvt {block margins {guard 0}} {
  set given_back 0
  foreach margin $margins {
    set before [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match $::slvt_cells [$master getName]]} continue
      set output [output_pin $inst]
      if {$output eq ""} continue
      set slack [get_property $output slack_max]
      if {$slack eq "" || $slack < $margin || ![drivers_have $inst $margin]} continue
      set twin [regsub {_SL$} [$master getName] {_L}]
      dict set before [$inst getName] [list [$master getName] $slack]
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
    }
    set returned 0
    dict for {name entry} $before {
      lassign $entry master slack
      set output [output_pin [$block findInst $name]]
      set now [get_property $output slack_max]
      if {$now < $guard && $now < $slack} {
        replace_cell [get_cells $name] [get_lib_cells */$master]
        incr returned
      }
    }
    incr given_back [expr {[dict size $before] - $returned}]
    puts [format "margin %.0f ps: %d cells back to LVT, %d of them returned to SLVT, worst setup slack %.1f ps" \
      $margin [dict size $before] $returned [worst_slack -max]]
  }
  return $given_back
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc drivers_have {inst margin} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack < $margin} {
      return 0
    }
  }
  return 1
}
