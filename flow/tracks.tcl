# Returns the track coordinates (dbu) of a layer in its preferred direction.
proc preferred_tracks {block layer} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Counts the boxes {layer xlo ylo xhi yhi} (um) that come closer to a wire on
# a reserved track than the layer's spacing for the box's width and run
# length allows.
proc reserved_track_hits {block boxes} {
  global reserved_every reserved_phase reserved_widths
  set tech [[ord::get_db] getTech]
  set hits 0
  set rules {}
  foreach {name width} $reserved_widths {
    set layer [$tech findLayer $name]
    set tracks [preferred_tracks $block $layer]
    set first [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    dict set rules $name [list $layer [expr {[$layer getDirection] eq "HORIZONTAL"}] $first $pitch [expr {$width / 2.0}]]
  }
  foreach box $boxes {
    lassign $box name xlo ylo xhi yhi
    if {![dict exists $rules $name]} continue
    lassign [dict get $rules $name] layer horizontal first pitch half
    if {$horizontal} {
      set lo $ylo
      set hi $yhi
      set run [expr {$xhi - $xlo}]
    } else {
      set lo $xlo
      set hi $xhi
      set run [expr {$yhi - $ylo}]
    }
    set width [expr {min($xhi - $xlo, $yhi - $ylo)}]
    set spacing [ord::dbu_to_microns [$layer getSpacing [ord::microns_to_dbu $width] [ord::microns_to_dbu $run]]]
    set reach [expr {$half + $spacing - 1e-4}]
    set index [expr {int(ceil(($lo - $reach - $first) / $pitch))}]
    set last [expr {int(floor(($hi + $reach - $first) / $pitch))}]
    for {} {$index <= $last} {incr index} {
      if {$index % $reserved_every == $reserved_phase} {
        incr hits
        break
      }
    }
  }
  return $hits
}

# Returns the boxes {layer xlo ylo xhi yhi} (um) of a net's special wiring,
# vias taken apart into their layers.
proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] \
            [ord::dbu_to_microns [expr {$x + [$part xMin]}]] [ord::dbu_to_microns [expr {$y + [$part yMin]}]] \
            [ord::dbu_to_microns [expr {$x + [$part xMax]}]] [ord::dbu_to_microns [expr {$y + [$part yMax]}]]]
        }
      } else {
        lappend boxes [list [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $boxes
}
