source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# INPUTS
# One mode a session, so that no constraint of the other mode stays behind.
set mode $::env(FLOW_MODE)
set layout $::env(FLOW_LAYOUT)
set spef $::env(FLOW_SPEF)
switch $mode {
  func { set sdc $sdc_func }
  shift { set sdc [file normalize [file dirname [info script]]/../constraints/iau_shift.sdc] }
  default { error "FLOW_MODE must be func or shift, not '$mode'" }
}
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
foreach path [list $layout $spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# CHECKS
# Every endpoint and port must be timed against a clock, every clock must
# reach its registers, and no loop may be cut where the constraints do not
# say so. Three kinds of finding are expected and let through: in func mode
# the scan inputs of the flops that start a chain (scan paths are false
# there and timed in shift mode), and the core reset's port and the first
# stage of its synchronizer, which have a maximum delay and no clock.
set expected {
  func  {*/SI rst_n *_reset_sync.stage1_q*/D}
  shift {}
}
sta::with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
}
set failures 0
set passed 0
set heading ""
foreach line [split $text \n] {
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match Warning:* $item]} {
    set heading $item
    continue
  }
  set allowed 0
  foreach pattern [dict get $expected $mode] {
    if {[string match $pattern $item]} {
      set allowed 1
    }
  }
  if {$allowed} {
    incr passed
  } else {
    puts "FAIL $mode: $item ($heading)"
    incr failures
  }
}
if {$heading ne "" && !$passed && !$failures} {
  error "the timer's findings could not be read: $heading"
}
if {$failures} {
  puts "FAIL $mode: $failures findings of the timer's constraint checks, $passed expected"
  exit 1
}
puts "PASS $mode: no unconstrained endpoint, port without delay, register without clock or unlisted loop beyond $passed expected"
exit 0
