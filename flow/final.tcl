source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
set input_db [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "route.odb"}]
read_db $build_dir/$input_db
set block [ord::get_db_block]
set out $build_dir/final
file mkdir $out
set report [open $out/final.rpt w]
puts $report "input $input_db"

# FILL
# Every Vt flavour is offered because the filler placer matches each gap to
# the implant of its neighbours. Decaps take every gap they fit, widest first.
set decap_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set filler_cells {FILLER FILLERxp5}
proc flavoured {cells} {
  set masters {}
  foreach vt {R L SL} {
    foreach cell $cells {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  return $masters
}
filler_placement [flavoured [concat $decap_cells $filler_cells]]

# Returns the decap instances whose outline touches a marker of category.
proc decaps_at_markers {block category} {
  set markers [$block findMarkerCategory $category]
  if {$markers eq "NULL"} {
    return {}
  }
  set boxes [lmap marker [$markers getAllMarkers] { $marker getBBox }]
  if {![llength $boxes]} {
    return {}
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      dict lappend by_row [[$inst getBBox] yMin] $inst
    }
  }
  set height [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set hit [dict create]
  foreach box $boxes {
    dict for {row insts} $by_row {
      if {$row > [$box yMax] || $row + $height < [$box yMin]} continue
      foreach inst $insts {
        set outline [$inst getBBox]
        if {[$outline xMin] <= [$box xMax] && [$outline xMax] >= [$box xMin] &&
            [$outline yMin] <= [$box yMax] && [$outline yMax] >= [$box yMin]} {
          dict set hit $inst 1
        }
      }
    }
  }
  return [dict keys $hit]
}

# DECAPS AGAINST WIRES
# Decaps carry M1 shapes inside them and arrive after routing, so the checker
# runs once over the filled layout. Every decap that a marker touches gives
# way to plain fillers, and a second run must find none left.
drt::check_drc -output_file $out/fill_drc.rpt -marker_name FILL
set swapped [decaps_at_markers $block FILL]
foreach inst $swapped {
  odb::dbInst_destroy $inst
}
if {[llength $swapped]} {
  filler_placement -prefix REFILL_ [flavoured $filler_cells]
  drt::check_drc -output_file $out/fill_drc_after.rpt -marker_name REFILL
  set left [decaps_at_markers $block REFILL]
  if {[llength $left]} {
    error "[llength $left] decaps still touch checker markers after the swap"
  }
}
puts $report "decaps swapped for fillers: [llength $swapped]"

# SUPPLY PINS
global_connect
check_placement -verbose

# CELL COUNT
set kinds [dict create logic 0 tap 0 decap 0 filler 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr kinds tap
  } elseif {[string match DECAP* $name]} {
    dict incr kinds decap
  } elseif {[string match FILLER* $name]} {
    dict incr kinds filler
  } else {
    dict incr kinds logic
  }
}
dict for {kind count} $kinds {
  puts $report [format "%-8s %7d" $kind $count]
}
puts $report [format "%-8s %7d" total [llength [$block getInsts]]]

# SUPPLY LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops a drop analysis on
# this database (PSM-0021). The values are the extraction rules' own.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# LAYOUT AND NETLIST
# Extraction drops the router's patches, so the database and the DEF are
# written before it.
write_db $out/iau.odb
write_def $out/iau.def

# The netlist holds logic and macros only. Without supply pins the taps,
# fillers and decaps have no connection, and no Liberty view knows them.
write_verilog -remove_cells [concat [flavoured [concat $decap_cells $filler_cells]] $tap_cell] $out/iau.v

# PARASITICS
# The rules hold one model, so one nominal extraction stands for every
# corner. OpenRCX reads via resistance from the cut layers in ohms per cut,
# which the platform's setRC values (kilohms) do not give it.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/iau_nom.spef

close $report
exit 0
