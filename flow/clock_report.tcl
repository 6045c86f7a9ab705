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
  if {$path ne "" && ![file readable $path]} {
    error "cannot read $path"
  }
}
set out $build_dir/reports/clocks
file mkdir $out
set report [open $out/clocks_$corner.txt w]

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
if {$spef eq ""} {
  set spef $out/extracted_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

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
# Hold repair names its buffers hold followed by a number.
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
say ""
say "hold buffers $hold_count ([join [lmap {master count} $hold_masters {list $count $master}] {, }])"

# VERDICT
if {$misses} {
  say "FAIL $misses port registers beyond the port skew limit at the $corner corner"
  close $report
  exit 1
}
say "PASS every port register within the port skew limit at the $corner corner"
close $report
exit 0
