source [file dirname [info script]]/settings.tcl
source $build_dir/rules/reserved_tracks.tcl
source [file dirname [info script]]/tracks.tcl
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# Starting utilization counts the synthesized cells after the scan swap and
# the macros, before any cell that placement adds.
set property [odb::dbDoubleProperty_find $block start_cell_area]
if {$property eq "NULL"} {
  error "the database does not record its starting cell area"
}
set start_area [$property getValue]
set start_util [expr {$start_area / $core_area}]
verdict "starting utilization" [expr {abs($start_util - $start_utilization) <= 0.005 && $start_utilization == 0.56}] \
  [format "%.2f %% of %.0f um2, setting %.2f" [expr {100 * $start_util}] $core_area $start_utilization]

# OUTLINE
set aspect [expr {$die_height / $die_width}]
verdict "aspect ratio" [expr {abs($aspect - 1.6) <= 0.016 && $aspect_ratio == 1.6}] \
  [format "die %.2f x %.2f um, height over width %.3f" $die_width $die_height $aspect]

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
set overlaps 0
set outside 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      incr overlaps
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo &&
        [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
      incr intruders
    }
  }
}
verdict "macro keep-outs" [expr {$intruders == 0 && $overlaps == 0 && $outside == 0 && [llength $macros] == 24}] \
  "[llength $macros] macros, halo $macro_halo um: $intruders rows or cells inside, $overlaps overlaps, $outside outside the core"

# MACRO ORIENTATION
# Macros are never turned, only mirrored, and each column faces one way with
# its pin edge (west in R0) to a channel of rows at least 10 um wide.
set turned 0
set blocked 0
set columns {}
foreach macro $macros {
  set orient [$macro getOrient]
  set box [$macro getBBox]
  dict lappend columns [$box xMin] $orient
  if {$orient ni {R0 MY}} {
    incr turned
    continue
  }
  if {$orient eq "R0"} {
    set reach_x0 [expr {[$box xMin] - [ord::microns_to_dbu 10]}]
    set reach_x1 [$box xMin]
  } else {
    set reach_x0 [$box xMax]
    set reach_x1 [expr {[$box xMax] + [ord::microns_to_dbu 10]}]
  }
  if {$reach_x0 < [$core xMin] || $reach_x1 > [$core xMax]} {
    incr blocked
    continue
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $macro && [$obox xMin] < $reach_x1 && [$obox xMax] > $reach_x0 &&
        [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      incr blocked
    }
  }
}
set mixed 0
dict for {x orients} $columns {
  if {[llength [lsort -unique $orients]] > 1} {
    incr mixed
  }
}
verdict "macro orientation" [expr {$turned == 0 && $blocked == 0 && $mixed == 0}] \
  "[dict size $columns] columns: $turned turned, $mixed mixed, $blocked pin edges without a channel"

# PIN SIDES
proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    incr unplaced
    continue
  }
  switch -glob $name {
    req_* - rsp_* { set want west }
    l2_* { set want east }
    ring_* { set want north }
    default { set want south }
  }
  if {[edge_of $bterm] ne $want} {
    lappend wrong $name
  }
}
set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clk_offset [expr {abs(([um [$clk_box xMin]] + [um [$clk_box xMax]]) / 2 - $die_width / 2)}]

proc mean_y {block names} {
  set sum 0
  foreach name $names {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set sum [expr {$sum + [$box yMin]}]
  }
  expr {$sum / double([llength $names])}
}
set out_of_order 0
set previous -1
for {set lane 0} {$lane < 16} {incr lane} {
  set y [mean_y $block [list "req_addr\[[expr {32 * $lane}]\]" "rsp_data\[[expr {32 * $lane + 31}]\]"]]
  if {$y <= $previous} { incr out_of_order }
  set previous $y
}
set previous -1
for {set dword 0} {$dword < 32} {incr dword} {
  set y [mean_y $block [list "l2_req_data\[[expr {32 * $dword}]\]" "l2_fill_data\[[expr {32 * $dword + 31}]\]"]]
  if {$y <= $previous} { incr out_of_order }
  set previous $y
}
verdict "pin sides" [expr {![llength $wrong] && !$unplaced && $clk_offset <= 1.0 && !$out_of_order}] \
  [format "%d on the wrong edge%s, %d unplaced, clk %.2f um from the middle, %d lanes or dwords out of order" \
    [llength $wrong] [expr {[llength $wrong] ? " ([lindex $wrong 0])" : ""}] $unplaced $clk_offset $out_of_order]

# ROUTING LAYERS
# Signal pins keep to M7 and below, supply pins are on M8 and M9, no supply
# shape or pin uses a reserved track, and the blockages of the reserved
# tracks must all be in place. Signal wiring is judged by the rule report.
set top_signal [$tech findLayer [lindex [split $signal_layers -] 1]]
set high_pins 0
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ni {M8 M9}} { incr high_pins }
      } elseif {$level > [$top_signal getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
set supply_hits 0
foreach net {VDD VSS} {
  incr supply_hits [reserved_track_hits $block [special_boxes [$block findNet $net]]]
}
set pin_hits [reserved_track_hits $block $pin_boxes]
set expected 0
foreach {name width} $reserved_widths {
  incr expected [expr {([llength [preferred_tracks $block [$tech findLayer $name]]] + $reserved_every - 1 - $reserved_phase) / $reserved_every}]
}
set blockages 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} { incr blockages }
}
verdict "routing layers" [expr {[$top_signal getName] eq "M7" && !$high_pins && !$supply_hits && !$pin_hits && $blockages == $expected}] \
  "signals up to [$top_signal getName], $high_pins pins off their layers, $supply_hits supply shapes and $pin_hits pins on reserved tracks, $blockages of $expected reserved tracks blocked"

puts [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
