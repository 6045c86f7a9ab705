source [file dirname [info script]]/settings.tcl
set mode $::env(HANDOFF_MODE)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/final/iau.odb
read_spef $build_dir/final/iau_nom.spef

# MODE CONSTRAINTS
# Port delays count from the mean clock arrival of the built tree, so the
# written file names its reference pins.
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../constraints/iau_$mode.sdc]
write_sdc $build_dir/handoff/iau_$mode.sdc
exit 0
