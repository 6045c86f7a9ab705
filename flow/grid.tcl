source [file dirname [info script]]/settings.tcl
read_db $build_dir/floorplan.odb
source $build_dir/rules/reserved_tracks.tcl
source [file dirname [info script]]/tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $build_dir/grid.rpt w]

# Returns the offset of a strap centre from the core edge that puts it in the
# middle of a free band between reserved tracks of track_layer, at least
# clearance past the core edge. pdngen measures the offset to the centre.
proc free_band_offset {block track_layer core_edge clearance} {
  global reserved_every reserved_phase
  set tracks [preferred_tracks $block $track_layer]
  set first [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set period [expr {$reserved_every * $pitch}]
  set center [expr {$first + $pitch * ($reserved_phase + $reserved_every / 2.0)}]
  set steps [expr {ceil(($core_edge + $clearance - $center) / $period)}]
  expr {$center + $steps * $period - $core_edge}
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 rise through stacks to narrow M5 straps, and the M5
# straps rise to narrow M8 straps under wide M9 straps. Every M5 strap is
# centred between two reserved M7 tracks and every M8 strap between two
# reserved M6 tracks, so the M6 and M7 landing pads of the stacks stay off
# the reserved tracks. VDD and VSS straps are half a pitch apart, which is a
# whole number of reserved-track periods. The M8 straps can be no wider than
# that band, so the M9 straps stand as close as the M8 straps: with M9 every
# 41 um, the first full pass dropped 11% of VDD and 15% of VSS.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set strap_offset [free_band_offset $block [$tech findLayer M7] $core_x0 1.0]
set trunk_offset [free_band_offset $block [$tech findLayer M6] $core_y0 1.0]

define_pdn_grid -name core -voltage_domains CORE -pins [list $trunk_layer $top_layer]
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $trunk_layer -width $trunk_width \
  -spacing [expr {$trunk_pitch / 2 - $trunk_width}] -pitch $trunk_pitch -offset $trunk_offset
add_pdn_stripe -grid core -layer $top_layer -width $top_width \
  -spacing [expr {$top_pitch / 2 - $top_width}] -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $trunk_layer] -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers [list $trunk_layer $top_layer] -cut_pitch {0.114 0.114}

# SRAM GRIDS
# The macros' supply pins are M4 stripes across their width, which the core's
# M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*}
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
puts $report [format "grid offsets: %s %.3f, %s %.3f" $strap_layer $strap_offset $trunk_layer $trunk_offset]

# RESERVED TRACKS
# The floorplan already blocks the reserved tracks, and pdngen keeps off
# blockages, so this count must read zero.
set supply_hits 0
foreach net {VDD VSS} {
  incr supply_hits [reserved_track_hits $block [special_boxes [$block findNet $net]]]
}
puts $report "supply shapes on reserved tracks: $supply_hits"
close $report
write_db $build_dir/grid.odb
write_def $build_dir/grid.def
exit 0
