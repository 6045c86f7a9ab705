source [file dirname [info script]]/settings.tcl
set stage $::env(FLOW_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# PICTURE
# The supply grid would hide the cells at this scale, so it is left out.
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Layers/M5 false
  Layers/M8 false
  Layers/M9 false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $picture_width {*}$options $build_dir/reports/$stage.png
exit 0
