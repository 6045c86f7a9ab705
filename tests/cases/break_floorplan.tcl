read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]

# TURNED MACRO
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R180

# PIN ON THE WRONG EDGE
set die [$block getDieArea]
place_pin -pin_name {req_addr[0]} -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] 100] -force_to_die_boundary

# CELL IN A HALO
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}
write_db $::env(FLOW_BUILD)/broken_floorplan.odb
exit 0
