source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set constraints $::env(CHECK_SDC)
set table $::env(CHECK_OUT)
if {$side ni {flat model}} {
  error "CHECK_SIDE must be flat or model, not '$side'"
}
if {$corner ni {ss tt ff}} {
  error "CHECK_CORNER must be ss, tt or ff, not '$corner'"
}
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]
set macro_libs [lsearch -all -inline $corner_libs */fakeram*]

# BUDGET OFFSETS
# Port budgets count from the clock at a reference register inside the
# block, which the model does not have. The model side reads that register's
# early and late clock arrival from the flat table and adds it to each
# delay, taking -reference_pin away.
array set offset {}
if {$side eq "model"} {
  set flat [open $::env(CHECK_FLAT)]
  while {[gets $flat line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - clock pin early late
      set offset($clock,min) $early
      set offset($clock,max) $late
    }
  }
  close $flat
  if {![array size offset]} {
    error "$::env(CHECK_FLAT) names no reference register"
  }
}

# BUDGETED PORTS
# Every port that takes an input or output delay is listed with its clock.
# Ports that only have an exception, such as the resets, are left out. An
# output's setup is captured by the early clock and its hold by the late one,
# so output delays take the offset of the other side.
set budgeted [dict create]
proc budgeted_delay {command args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::budgeted [get_full_name $port] $clock
  }
  if {$::side eq "flat"} {
    return [budget_$command {*}$args]
  }
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set args [lreplace $args $at $at+1]
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set delay [lindex $args end-1]
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set shifted [expr {$delay + $::offset($clock,$side)}]
    } else {
      set shifted [expr {$delay - $::offset($clock,[expr {$side eq "max" ? "min" : "max"}])}]
    }
    set call [lreplace $args end-1 end-1 $shifted]
    if {"-$side" ni $call} {
      set call [linsert $call 0 -$side]
    }
    budget_$command {*}$call
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command budget_$command
  interp alias {} $command {} budgeted_delay $command
}

# DESIGN
if {$side eq "flat"} {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_db $::env(CHECK_LAYOUT)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_LIB)
  foreach lib $macro_libs {
    read_liberty $lib
  }

  # The model stands alone in a top of the same ports, taken from the
  # netlist's declarations.
  set ports {}
  set netlist [open $::env(CHECK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports $direction $range $name
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $ports]} {
    error "no port declarations in $::env(CHECK_NETLIST)"
  }
  set wrapper [file rootname $table].v
  set out [open $wrapper w]
  puts $out "module iau_model ([join [lmap {direction range name} $ports {set name}] {, }]);"
  foreach {direction range name} $ports {
    puts $out "  $direction $range $name;"
  }
  puts $out "  iau u_iau ([join [lmap {direction range name} $ports {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design iau_model
}
set ::clock_tree_built 1
read_sdc $constraints
if {![dict size $budgeted]} {
  error "$constraints gives no port a delay"
}

# SLACK TABLE
set out [open $table w]
if {$side eq "flat"} {
  foreach clock [lsort -unique [dict values $budgeted]] {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $out [list reference $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
# The flat side also times without clock reconvergence pessimism removal,
# the credit for the clock path that a port register shares with the
# reference register, since the model cannot carry it.
set slacks [dict create]
foreach crpr [expr {$side eq "flat" ? {1 0} : {1}}] {
  set sta_crpr_enabled $crpr
  foreach name [dict keys $budgeted] {
    set port [get_ports $name]
    dict lappend slacks $name [get_property $port slack_max] [get_property $port slack_min]
  }
}
foreach name [lsort -dictionary [dict keys $budgeted]] {
  puts $out [list port $name [dict get $budgeted $name] [get_property [get_ports $name] direction] {*}[dict get $slacks $name]]
}
close $out
puts "wrote $table: [dict size $budgeted] ports"
exit 0
