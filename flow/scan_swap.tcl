source [file dirname [info script]]/settings.tcl
read_db $build_dir/grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Each flop becomes the scan flop of the same size and threshold. ASAP7 scan
# flops have QN only, and synthesis kept to flops with QN, so the data pins
# keep their nets and polarity. SE joins scan_en now, and SI stays open until
# the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}
set swapped {}
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin_name ""
  foreach {flop twin} $scan_twins {
    if {[regsub "^${flop}(x\[0-9\]+_)" $name "${twin}\\1" twin_name]} break
  }
  if {$twin_name eq "" || $twin_name eq $name} {
    if {[string match DFF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped $twin_name
}
if {[llength $left]} {
  error "[llength $left] sequential cells have no scan twin, such as [lindex $left 0]"
}

# STARTING AREA
# The area of the synthesized cells after the swap, with the macros, is kept
# in the database, so that later checks can hold the outline to it.
set start_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
}
set start_area [expr {$start_area / pow([$block getDbUnitsPerMicron], 2)}]
odb::dbDoubleProperty_create $block start_cell_area $start_area

set report [open $build_dir/scan_swap.rpt w]
puts $report [format "start area %.1f um2" $start_area]
dict for {master count} $swapped {
  puts $report "$master $count"
}
close $report
global_connect
write_db $build_dir/scan.odb
exit 0
