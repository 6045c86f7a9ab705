source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# INPUTS
# One corner a session, so that each corner's libraries and parasitics stand
# alone. Without a SPEF the layout is extracted here.
set corner $::env(FLOW_CORNER)
set layout $::env(FLOW_LAYOUT)
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "FLOW_CORNER must be slow or fast, not '$corner'" }
}
foreach path [concat $libs [list $layout $spef]] {
  if {$path ne "" && $path ne "estimate" && ![file readable $path]} {
    error "cannot read $path"
  }
}
set out $build_dir/reports/clocks
file mkdir $out
set report [open $out/clocks_$corner[expr {$spef eq "estimate" ? "_estimate" : ""}].txt w]

proc say {line} {
  puts $line
  puts $::report $line
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
# With FLOW_SPEF=estimate the wires are estimated from placement as the
# tree builder saw them, so the two reports can be set side by side.
if {$spef eq "estimate"} {
  estimate_parasitics -placement
} else {
  if {$spef eq ""} {
    set spef $out/extracted_$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
}
set tag [expr {$spef eq "estimate" ? "estimate" : "routed"}]

# SINKS
# A register's latency is taken midway between its early and late arrival,
# as the port budgets count it. Macros and clock gates are no sinks.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set latency [dict create]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    dict set latency $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
}

# INSERTION DELAY AND SKEW
say "corner $corner, layout [file tail $layout], parasitics [file tail $spef]"
say [format "%-9s %7s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
set mean [dict create]
foreach clock {clk ring_clk} {
  if {![dict exists $latency $clock]} {
    error "$clock reaches no register"
  }
  set values [dict values [dict get $latency $clock]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  say [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] $low [dict get $mean $clock] $high [expr {$high - $low}]]
}

# ROOT-LEVEL GATES
say ""
say [format "%-48s %-9s %9s %9s" gate clock clk_ps gclk_ps]
set gates [get_cells $root_gate_pattern]
if {![llength $gates]} {
  error "no cell matches the root gate pattern $root_gate_pattern"
}
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  set name [get_full_name $gate]
  set clock_pin [get_pins $name/CLK]
  set gated_pin [get_pins $name/GCLK]
  set clocks [get_property $clock_pin clocks]
  set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
  set at_clock [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
  set at_gated [expr {([get_property $gated_pin arrival_min_rise] + [get_property $gated_pin arrival_max_rise]) / 2.0}]
  say [format "%-48s %-9s %9.1f %9.1f" $name $clock $at_clock $at_gated]
}

# SUBTREES
# Each root gate's registers, those hung on the trunk with no root gate, and
# the SRAM clock pins apart, as trunk plus subtree latency.
proc clock_sinks {net depth} {
  global root_gate_pattern
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set through ""
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
      set through [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin eq "CLK" && ![string match $root_gate_pattern [$inst getName]]} {
      set through [$inst findITerm GCLK]
    }
    if {$through ne "" && $through ne "NULL" && [$through getNet] ne "NULL" && $depth < 64} {
      lappend sinks {*}[clock_sinks [$through getNet] [expr {$depth + 1}]]
    } elseif {$through eq ""} {
      lappend sinks [string map {\\ ""} [$inst getName]]/$pin
    }
  }
  return $sinks
}
set block [ord::get_db_block]
set groups [dict create]
foreach gate [get_cells $root_gate_pattern] {
  set name [get_full_name $gate]
  set net [[$block findInst $name] findITerm GCLK]
  dict set groups $name [clock_sinks [$net getNet] 0]
}
set gated [dict create]
dict for {name pins} $groups {
  foreach pin $pins {
    dict set gated $pin 1
  }
}
set free {}
dict for {pin value} [dict get $latency clk] {
  if {![dict exists $gated $pin]} {
    lappend free $pin
  }
}
dict set groups "(trunk registers)" $free
set sram_pins {}
foreach pin [get_pins -hierarchical */clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    lappend sram_pins [get_full_name $pin]
  }
}
# The routed report sets each subtree's mean beside the estimate's, when the
# estimated report of the same corner is given.
set estimated [dict create]
if {[info exists ::env(FLOW_ESTIMATE)] && $::env(FLOW_ESTIMATE) ne ""} {
  set stream [open $::env(FLOW_ESTIMATE)]
  set inside 0
  foreach line [split [read $stream] \n] {
    if {[string match "subtree (estimate)*" $line]} {
      set inside 1
    } elseif {$inside && [string trim $line] eq ""} {
      break
    } elseif {$inside && [regexp {^(.*\S)\s+\d+\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+\S+$} $line -> name low average]} {
      dict set estimated $name $average
    } elseif {$inside} {
      error "unreadable line in $::env(FLOW_ESTIMATE): $line"
    }
  }
  close $stream
  if {![dict size $estimated]} {
    error "no estimated subtrees in $::env(FLOW_ESTIMATE)"
  }
}
set worst_difference 0.0
set worst_subtree ""
say ""
say [format "%-48s %6s %9s %9s %9s %9s %9s" "subtree ($tag)" sinks min_ps mean_ps max_ps spread_ps est_ps]
dict for {name pins} $groups {
  set values {}
  foreach pin $pins {
    if {[dict exists $latency clk $pin]} {
      lappend values [dict get $latency clk $pin]
    }
  }
  if {![llength $values]} {
    say [format "%-48s %6d %9s %9s %9s %9s %9s" $name 0 - - - - -]
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set estimate -
  if {[dict exists $estimated $name] && [dict get $estimated $name] ne "-"} {
    set estimate [dict get $estimated $name]
    set difference [expr {$average - $estimate}]
    if {abs($difference) >= abs($worst_difference)} {
      set worst_difference $difference
      set worst_subtree $name
    }
  }
  say [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f %9s" $name [llength $values] $low $average $high [expr {$high - $low}] $estimate]
}
say ""
if {[dict size $estimated]} {
  say [format "routed against estimated subtree mean: worst %+.1f ps (%s), target 15 ps" $worst_difference $worst_subtree]
}
set clock_skew [expr {[tcl::mathfunc::max {*}[dict values [dict get $latency clk]]] - [tcl::mathfunc::min {*}[dict values [dict get $latency clk]]]}]
say [format "clk register skew %.1f ps, target 45 ps" $clock_skew]
say ""
say [format "%-48s %9s %9s" "sram clock pin ($tag)" latency_ps offset_ps]
foreach pin [lsort $sram_pins] {
  set value [expr {([get_property [get_pins $pin] arrival_min_rise] + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
  say [format "%-48s %9.1f %+9.1f" $pin $value [expr {$value - [dict get $mean clk]}]]
}

# PORT REGISTERS
# The registers that an interface's inputs feed or that drive its outputs
# must lie within the larger of 5% of their period and 30 ps of their
# clock's mean arrival, at every corner.
source [file dirname [info script]]/interfaces.tcl
set register_of [dict create]
dict for {clock pins} $latency {
  dict for {pin value} $pins {
    dict set register_of [file dirname $pin] [list $clock $pin]
  }
}
set misses 0
say ""
say [format "%-11s %-9s %9s %9s %11s %9s %s" interface clock registers over worst_ps limit_ps "worst register"]
foreach {interface patterns} $interfaces {
  set found [dict create]
  foreach inst [port_registers $patterns] {
    if {[dict exists $register_of $inst]} {
      dict set found {*}[dict get $register_of $inst] 1
    }
  }
  if {![dict size $found]} {
    error "no register found at the ports of $interface"
  }
  dict for {clock pins} $found {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [dict keys $pins] {
      set offset [expr {[dict get $latency $clock $pin] - [dict get $mean $clock]}]
      if {abs($offset) > $limit} {
        incr over
      }
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    say [format "%-11s %-9s %9d %9d %+11.1f %9.1f %s" $interface $clock [dict size $pins] $over $worst $limit $worst_pin]
    incr misses $over
  }
}

# HOLD BUFFERS
# Hold repair names its buffers hold followed by a number. Each chain of them
# is followed to the pins it feeds and counted by the kind of pin: a scan
# input, an SRAM input or any other register or gate input, and apart when
# the chain starts at an input port or its buffer.
set hold_masters [dict create]
set classes [dict create scan 0 sram 0 register 0 port 0]
proc hold_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$inst getName]] && $depth < 64} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[hold_loads $out [expr {$depth + 1}]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  dict incr hold_masters [[$inst getMaster] getName]
  set head $inst
  set driver [[[$head findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
    set head [$driver getInst]
    set driver [[[$head findITerm A] getNet] getFirstOutput]
  }
  set source [[[$head findITerm A] getNet] getFirstOutput]
  if {[llength [[[$head findITerm A] getNet] getBTerms]] || ($source ne "NULL" && [regexp {^input[0-9]+$} [[$source getInst] getName]])} {
    set class port
  } else {
    set class register
    foreach load [hold_loads [[$inst findITerm Y] getNet] 0] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set class sram
      } elseif {[[$load getMTerm] getName] eq "SI" && $class ne "sram"} {
        set class scan
      }
    }
  }
  dict incr classes $class
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
say ""
say "hold buffers $hold_count ([join [lmap {master count} $hold_masters {list $count $master}] {, }])"
say "hold buffers by what they feed: [join [lmap {class count} $classes {list $class $count}] {, }]"

# VERDICT
if {$misses} {
  say "FAIL $misses port registers beyond the port skew limit at the $corner corner"
  close $report
  exit 1
}
say "PASS every port register within the port skew limit at the $corner corner"
close $report
exit 0
