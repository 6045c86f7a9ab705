set_thread_count $threads

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# TIMING VIEWS
foreach lib $slow_libs {
  read_liberty $lib
}
