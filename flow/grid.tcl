source [file dirname [info script]]/settings.tcl

# A trial grid can be built on a copy of a later database (GRID_FROM), whose
# own supply wiring and pins are taken off first, so that the drop of a new
# grid can be judged without a new layout.
if {[info exists ::env(GRID_FROM)]} {
  read_db $::env(GRID_FROM)
} else {
  read_db $build_dir/floorplan.odb
}
source $build_dir/rules/reserved_tracks.tcl
source [file dirname [info script]]/tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $build_dir/grid.rpt w]

# OLD GRID
if {[info exists ::env(GRID_FROM)]} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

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

# Returns the free x intervals {lo hi} (um) of the core between columns of
# macros, halos taken off.
proc macro_channels {block halo} {
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]]
  }
  set channels {}
  set edge [ord::dbu_to_microns [$core xMin]]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span lo hi
    if {$lo > $edge} {
      lappend channels [list $edge $lo]
    }
    set edge [expr {max($edge, $hi)}]
  }
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  if {$core_x1 > $edge} {
    lappend channels [list $edge $core_x1]
  }
  return $channels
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
# whole number of reserved-track periods. The stacks have one cut on each
# layer, and over the SRAMs their number sets most of the drop, so the M8
# straps stand four times closer than the M5 and M9 straps.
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

# CHANNEL STRAPS
# Rows stop at the macro halos and at the core edge, so the rails there are
# fed from one side only, and a regular strap that falls into a halo feeds
# no rail at all. Each channel between macro columns, and each band at the
# core edge, gets a strap of each net within rail_reach of both of its edges
# where no regular strap clear of the halos is that close: one strap near
# the middle where that reaches both edges, else one near each edge. A
# channel strap takes a free M7 band at least channel_strap_gap from the
# other straps.
set m7_tracks [preferred_tracks $block [$tech findLayer M7]]
set band_period [expr {$reserved_every * [ord::dbu_to_microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]}]
set straps {}
for {set x [expr {$core_x0 + $strap_offset}]} {$x < [ord::dbu_to_microns [$core xMax]]} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list VSS $x] [list VDD [expr {$x + $strap_pitch / 2}]]
}
set reach [expr {$strap_width / 2 + $channel_strap_margin}]
foreach channel [macro_channels $block $macro_halo] {
  lassign $channel lo hi
  set added {}
  foreach net {VSS VDD} {
    set open {}
    foreach edge [list $lo $hi] {
      set fed 0
      foreach strap $straps {
        lassign $strap name x
        if {$name eq $net && $x - $reach >= $lo && $x + $reach <= $hi && abs($x - $edge) <= $rail_reach} {
          set fed 1
        }
      }
      if {!$fed} {
        lappend open $edge
      }
    }
    if {[llength $open] == 2 && $hi - $lo <= 2 * $rail_reach} {
      set open [list [expr {($lo + $hi) / 2}]]
    }
    foreach target $open {
      set best {}
      set first [expr {int(ceil(($lo + $reach - $core_x0 - $strap_offset) / $band_period))}]
      set last [expr {int(floor(($hi - $reach - $core_x0 - $strap_offset) / $band_period))}]
      for {set step $first} {$step <= $last} {incr step} {
        set x [expr {$core_x0 + $strap_offset + $step * $band_period}]
        set clear 1
        foreach strap $straps {
          if {abs([lindex $strap 1] - $x) < $channel_strap_gap} {
            set clear 0
          }
        }
        if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
          set best $x
        }
      }
      if {$best eq ""} {
        lappend added "no room for $net"
        continue
      }
      add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -nets $net \
        -pitch $strap_pitch -offset [expr {$best - $core_x0}] -number_of_straps 1
      lappend straps [list $net $best]
      lappend added [format "%s %.3f" $net $best]
    }
  }
  puts $report [format "channel %.3f to %.3f: added %s" $lo $hi [expr {$added eq "" ? "none" : [join $added ", "]}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $trunk_layer] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers [list $trunk_layer $top_layer] -cut_pitch $top_cut_pitch

# SRAM GRIDS
# The macros' supply pins are M4 stripes across their width, which the core's
# M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*}
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
puts $report [format "grid offsets: %s %.3f, %s %.3f" $strap_layer $strap_offset $trunk_layer $trunk_offset]

# SRAM SUPPLY VIAS
# Fewest vias over any macro, from its M4 pins to the M5 straps and from M5
# up to M8.
foreach name {VDD VSS} {
  set fewest_pins inf
  set fewest_stacks inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_vias 0
    set stack_vias 0
    foreach wire [[$block findNet $name] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [lmap part [$via getBoxes] {
          set layer [$part getTechLayer]
          expr {$layer eq "NULL" ? "" : [$layer getName]}
        }]
        if {$strap_layer ni $layers} continue
        if {"M4" in $layers} {
          incr pin_vias
        } elseif {"M6" in $layers} {
          incr stack_vias
        }
      }
    }
    set fewest_pins [expr {min($fewest_pins, $pin_vias)}]
    set fewest_stacks [expr {min($fewest_stacks, $stack_vias)}]
  }
  puts $report "$name vias over an SRAM, fewest: $fewest_pins M4 to $strap_layer, $fewest_stacks $strap_layer to $trunk_layer"
}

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
