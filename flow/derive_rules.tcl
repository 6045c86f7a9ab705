source [file dirname [info script]]/settings.tcl
set rules_dir $build_dir/rules
file mkdir $rules_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set tech [[ord::get_db] getTech]
set report [open $rules_dir/rules.rpt w]

# CLOCK TRUNK RULE
# Trunk nets keep twice the layer's own minimum spacing on M6 and M7, at the
# layer's own minimum width.
set spacing_pairs {}
set width_pairs {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set spacing [ord::dbu_to_microns [$layer getSpacing]]
  lappend spacing_pairs $name [expr {2 * $spacing}]
  lappend width_pairs $name $width
  puts $report [format "trunk %s width %.3f spacing %.3f (kit minimum %.3f)" $name $width [expr {2 * $spacing}] $spacing]
}
set out [open $rules_dir/trunk_rule.tcl w]
puts $out "if {\[\[ord::get_db_block\] findNonDefaultRule clock_trunk\] eq \"NULL\"} {"
puts $out "  create_ndr -name clock_trunk -spacing {$spacing_pairs} -width {$width_pairs}"
puts $out "}"
puts $out "set trunk_layers M6-M7"
close $out

# PLACEMENT PADDING
# One site on each side of every master with five or more signal pins, and of
# every scan flop.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set name [$master getName]
    if {$signals >= 5 || [string match SDF* $name]} {
      lappend padded $name
    }
  }
}
set padded [lsort $padded]
set out [open $rules_dir/padding.tcl w]
puts $out "set padded_masters {$padded}"
close $out
puts $report "padding 1 site each side on [llength $padded] masters"

# RESERVED TRACKS
# Every fourth track of M6 and M7, counted from the first track of the grid,
# is kept for the chip's routes over the block. The blockage is exactly one
# wire of the layer's minimum width, so the neighbouring tracks stay usable.
set out [open $rules_dir/reserved_tracks.tcl w]
puts $out "set reserved_every 4"
puts $out "set reserved_phase 3"
set widths {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  puts $report [format "reserved %s every 4th track, wire width %.3f, pitch %.3f" \
    $name [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns [$layer getPitch]]]
}
puts $out "set reserved_widths {$widths}"
close $out
close $report
exit 0
