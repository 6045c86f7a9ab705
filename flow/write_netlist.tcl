source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
set stage $::env(FLOW_STAGE)
read_db $build_dir/$stage.odb

# Taps carry no logic and have no timing view, so they stay out.
write_verilog -remove_cells $tap_cell $build_dir/$stage.v
exit 0
