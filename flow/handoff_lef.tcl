source [file dirname [info script]]/settings.tcl
read_db $build_dir/final/iau.odb
file mkdir $build_dir/handoff
set lef $build_dir/handoff/iau.lef

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so a parent
# routes nothing across it and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $lef

# FREE TRACKS
# The tracks kept for the chip's global routes are routing blockages one wire
# wide in the layout. The abstract leaves each one open, with the layer's
# spacing on both sides, so that the parent's router sees them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set openings [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set spacing [$layer getSpacing]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
    dict lappend openings [$layer getName] [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
  } else {
    if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} continue
    dict lappend openings [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
}
if {![dict size $openings]} {
  error "no reserved track blockages in the layout"
}
proc stripes {openings low high horizontal die_low die_high units} {
  set lines {}
  set start $low
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening open_low open_high
    if {$open_low > $start} {
      lappend lines [stripe $start $open_low $horizontal $die_low $die_high $units]
    }
    set start [expr {max($start, $open_high)}]
  }
  if {$start < $high} {
    lappend lines [stripe $start $high $horizontal $die_low $die_high $units]
  }
  return $lines
}
proc stripe {low high horizontal die_low die_high units} {
  set values [expr {$horizontal ? [list $die_low $low $die_high $high] : [list $low $die_low $high $die_high]}]
  return "     RECT  [join [lmap value $values {format %g [expr {double($value) / $units}]}] { }] ;"
}

set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set out {}
set in_obs 0
set skip 0
set replaced {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set skip 0
    set name [lindex $words 1]
    if {[dict exists $openings $name]} {
      set layer [[ord::get_db_tech] findLayer $name]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set high [expr {$horizontal ? [$die yMax] - [$die yMin] : [$die xMax] - [$die xMin]}]
      set shifted [lmap opening [dict get $openings $name] {
        set base [expr {$horizontal ? [$die yMin] : [$die xMin]}]
        list [expr {[lindex $opening 0] - $base}] [expr {[lindex $opening 1] - $base}]
      }]
      set length [expr {$horizontal ? [$die xMax] - [$die xMin] : [$die yMax] - [$die yMin]}]
      lappend out $line
      lappend out {*}[stripes $shifted 0 $high $horizontal 0 $length $units]
      lappend replaced $name
      set skip 1
      continue
    }
  } elseif {$skip && [lindex $words 0] eq "RECT"} {
    continue
  }
  lappend out $line
}
foreach name [dict keys $openings] {
  if {$name ni $replaced} {
    error "the abstract has no obstruction on $name to open"
  }
}
set stream [open $lef w]
puts -nonewline $stream [join $out \n]
close $stream
foreach name $replaced {
  puts "free tracks left open on $name: [llength [dict get $openings $name]]"
}
exit 0
