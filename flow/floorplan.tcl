source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/read.tcl
read_verilog $::env(FLOW_NETLIST)
link_design iau
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set report [open $build_dir/floorplan.rpt w]

# AREAS
# The outline follows the synthesized cells, the area that the scan swap will
# add and the macros, at the starting utilization.
set twin_area {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set twin_area [$master getName] [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set cell_area 0
set scan_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  foreach {flop twin} $scan_twins {
    if {[regsub "^${flop}x" $name "${twin}x" twin_name] && [dict exists $twin_area $twin_name]} {
      set scan_area [expr {$scan_area + [dict get $twin_area $twin_name] - $area}]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set cell_area [expr {$cell_area / $um2}]
set scan_area [expr {$scan_area / $um2}]
set macro_area [expr {$macro_area / $um2}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $start_utilization}]

# OUTLINE
# The core is a whole number of sites and rows at the aspect ratio. The
# vertical margins are whole rows chosen so that the die keeps the ratio too.
if {[info exists frozen_core_sites]} {
  set sites $frozen_core_sites
  set rows $frozen_core_rows
} else {
  set sites [expr {int(round(sqrt($core_area / $aspect_ratio) / $site_width))}]
  set rows [expr {int(round($aspect_ratio * $sites * $site_width / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set margin_rows [expr {int(round(($aspect_ratio * $die_width - $core_height) / 2 / $row_height))}]
set core_margin_y [expr {$margin_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts $report [format "standard cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts $report [format "core %d sites x %d rows = %.3f x %.3f um, %.1f um2" $sites $rows $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
puts $report [format "starting utilization %.2f %%" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS, ROWS AND TAPS
source [file dirname [info script]]/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source [file dirname [info script]]/pins.tcl

# RESERVED TRACKS
source [file dirname [info script]]/reserve_tracks.tcl

close $report
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
exit 0
