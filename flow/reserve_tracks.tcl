source $build_dir/rules/reserved_tracks.tcl

source [file dirname [info script]]/tracks.tcl

# RESERVED TRACK BLOCKAGES
# Each reserved track gets a routing blockage one wire wide across the whole
# die, which the router, the grid and later repairs all respect.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set reserved_count 0
foreach {name width} $reserved_widths {
  set layer [$tech findLayer $name]
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  set index 0
  foreach track [preferred_tracks $block $layer] {
    if {$index % $reserved_every == $reserved_phase} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
      incr reserved_count
    }
    incr index
  }
}
puts $report "reserved tracks blocked: $reserved_count"
