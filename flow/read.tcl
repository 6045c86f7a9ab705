set_thread_count $threads

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# TIMING VIEWS
# From the clock tree on, hold is repaired at the fast corner as well as the
# slow one, so those stages load both.
if {[info exists both_corners] && $both_corners} {
  source [file dirname [info script]]/corners.tcl
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
