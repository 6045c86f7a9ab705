# MACRO QUERIES
proc macros_of {block master_name pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Places a column bottom to top at x; with gap < 0 the column is spread over the core.
proc place_column {block names x orientation gap} {
  global macro_grid
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set master [[$block findInst [lindex $names 0]] getMaster]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set count [llength $names]
  if {$gap < 0} {
    set gap [expr {($height - $count * $macro_height) / $count}]
    set y [expr {$y0 + $gap / 2}]
  } else {
    set y [expr {$y0 + ($height - $count * $macro_height - ($count - 1) * $gap) / 2}]
  }
  if {$gap < 0 || $y < $y0} {
    error "column of [llength $names] [$master getName] does not fit the core height"
  }
  foreach name $names {
    place_macro -macro_name $name -location [list $x [snap_down $y $macro_grid]] -orientation $orientation
    set y [expr {$y + $macro_height + $gap}]
  }
}

# MACRO GROUPS
set bitmaps [macros_of $block fakeram_256x128 $bitmap_pattern]
set counters [macros_of $block fakeram_256x128 $counter_pattern]
set queue [macros_of $block fakeram7_64x256 $queue_pattern]
set lines [macros_of $block fakeram7_64x256 $line_pattern]
foreach {group count} [list bitmaps 4 counters 4 queue 12 lines 4] {
  if {[llength [set $group]] != $count} {
    error "found [llength [set $group]] $group macros, expected $count"
  }
}

# COLUMNS, WEST TO EAST
# Pins sit on the left edge of each macro (R0), so MY turns them to the east.
# Columns in pairs face each other across the channel that holds their logic.
# Macro corners keep to 2.16 um, the common step of rows and M4 tracks, so
# that every pin lands on a track.
set macro_grid 2.16
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set narrow [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set wide [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]

set bitmap_x [snap_down [expr {$core_x0 + $west_band}] $macro_grid]
set counter_x [snap_down [expr {$bitmap_x + $narrow + $residency_channel}] $macro_grid]
set queue_west_x [snap_down [expr {$counter_x + $narrow + $residency_gap}] $macro_grid]
set queue_east_x [snap_down [expr {$queue_west_x + $wide + $queue_channel}] $macro_grid]
set line_x [snap_down [expr {$queue_east_x + $wide + $line_channel}] $macro_grid]
set east_band [expr {$core_x1 - $line_x - $wide}]
if {$east_band < $line_channel} {
  error [format "east band of %.1f um is too narrow for the fill buffer and L2 registers" $east_band]
}

place_column $block $bitmaps $bitmap_x MY -1
place_column $block $counters $counter_x R0 -1
place_column $block [lrange $queue 0 5] $queue_west_x MY -1
place_column $block [lrange $queue 6 11] $queue_east_x R0 -1
place_column $block $lines $line_x R0 [expr {4 * $macro_halo}]

foreach name [concat $bitmaps $counters $queue $lines] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $report [format "east band %.1f um" $east_band]
