source [file dirname [info script]]/settings.tcl
read_db $build_dir/final/iau.odb
file mkdir $build_dir/handoff

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so a parent
# routes nothing across it and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $build_dir/handoff/iau.lef
exit 0
