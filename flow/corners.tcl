# CORNERS
# Sign-off times setup and hold at SS with maximum RC and at FF with minimum
# RC. Both corners are loaded so that every repair sees both.
set corners {slow fast}
define_corners {*}$corners

# TIMING VIEWS
# The fast views are the slow list with the process letters swapped, so the
# two corners always carry the same Vt groups. The SRAMs have a typical view
# only, which serves at both corners: the SDC gives their arcs the wider
# derate that stands in for the missing corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {![file exists $lib]} {
    error "no fast view $lib"
  }
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# WIRES
# ASAP7 has one set of extraction rules and one set of layer values, so
# minimum and maximum RC are the same wires. The platform's setRC.tcl, which
# each stage sources after reading its database, sets them for both corners.
