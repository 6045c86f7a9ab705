source [file dirname [info script]]/settings.tcl
set stage $::env(FLOW_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# PICTURE
# The supply grid would hide the cells at this scale, so it is left out, and
# so are the signal wires of a routed stage.
set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M8 Layers/M9 Misc/Instances/Names}
if {$stage ni {floorplan place stitch}} {
  lappend hidden Layers/M2 Layers/M3 Layers/M4 Layers/M6 Layers/M7
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $picture_width {*}$options $build_dir/reports/$stage.png
exit 0
