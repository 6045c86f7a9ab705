source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)

# CORNER LIBRARIES
# Each corner takes the kit's libraries of the same Vt groups, found by the
# process letters in their names. The macros have one view only, which
# serves every corner.
if {$corner ni {ss tt ff}} {
  error "no corner $corner: ss, tt or ff"
}
set libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]
foreach lib $libs {
  if {![file exists $lib]} {
    error "no library $lib for corner $corner"
  }
  read_liberty $lib
}

# Each corner is written in a session of its own, because with two corners
# loaded the fast view takes the slow clock-to-output.
read_db $build_dir/final/iau.odb
read_spef $build_dir/final/iau_nom.spef

# CONSTRAINTS
# The view constraints have no set_driving_cell, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $build_dir/handoff/view_constraints/iau_func.sdc

write_timing_model -library_name iau_$corner -cell_name iau $build_dir/handoff/iau_$corner.lib
exit 0
