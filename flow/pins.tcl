# Spreads the ports evenly from first to last (um) along one edge, in order.
proc place_edge {ports edge layer first last} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
  set position $first
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# WEST EDGE, REQUEST AND RESPONSE BY LANE
# Each lane's bits are interleaved so that one bit of address, operand,
# compare value and old value sit together, lanes 0 to 7 south of the
# channel controls and lanes 8 to 15 north of them.
proc lane_ports {lane} {
  set ports [list "req_mask\[$lane\]" "rsp_status\[[expr {2 * $lane}]\]" "rsp_status\[[expr {2 * $lane + 1}]\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    lappend ports "req_addr\[$index\]" "req_operand\[$index\]" "req_compare\[$index\]" "rsp_data\[$index\]"
  }
  return $ports
}
set west_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend west_ports {*}[lane_ports $lane]
}
lappend west_ports req_valid req_ready {*}[bits req_op 0 3] {*}[bits req_rid 0 4] {*}[bits req_tag 0 7] \
  rsp_valid {*}[bits rsp_tag 0 7] rsp_credit
for {set lane 8} {$lane < 16} {incr lane} {
  lappend west_ports {*}[lane_ports $lane]
}
place_edge $west_ports west $edge_pin_layer $pin_corner_keepout [expr {$die_height - $pin_corner_keepout}]

# EAST EDGE, L2 CHANNELS BY DWORD
proc dword_ports {dword} {
  set ports {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $dword + $bit}]
    lappend ports "l2_req_data\[$index\]" "l2_fill_data\[$index\]"
  }
  return $ports
}
set east_ports {}
for {set dword 0} {$dword < 16} {incr dword} {
  lappend east_ports {*}[dword_ports $dword]
}
lappend east_ports l2_req_valid l2_req_write {*}[bits l2_req_id 0 5] {*}[bits l2_req_line 0 25] l2_req_credit \
  l2_fill_valid {*}[bits l2_fill_id 0 5] l2_fill_credit
for {set dword 16} {$dword < 32} {incr dword} {
  lappend east_ports {*}[dword_ports $dword]
}
place_edge $east_ports east $edge_pin_layer $pin_corner_keepout [expr {$die_height - $pin_corner_keepout}]

# NORTH EDGE, REGISTER RING
# The ring pins sit above the residency channel, close to the resource table
# and the counter banks that the ring reads, with ring_clk in their middle.
set ring_ports [list ring_in_valid {*}[bits ring_in_data 0 15] ring_rst_n ring_clk \
  {*}[bits ring_node_id 0 3] ring_out_valid {*}[bits ring_out_data 0 15]]
set ring_pitch 0.96
set ring_center [expr {$bitmap_x + $narrow + $residency_channel / 2}]
set ring_span [expr {([llength $ring_ports] - 1) * $ring_pitch}]
place_edge $ring_ports north $end_pin_layer [expr {$ring_center - $ring_span / 2}] [expr {$ring_center + $ring_span / 2}]

# SOUTH EDGE, CLOCK, RESET AND TEST
# clk is at the middle of the edge, under the centre of the core's trunk, on
# the trunk's own vertical layer so that the trunk never drops below M6, and
# on the M7 track in the middle between two reserved tracks.
# Scan chain heads spread over the west half and tails over the east half.
set middle [expr {$die_width / 2}]
source $build_dir/rules/reserved_tracks.tcl
source [file dirname [info script]]/tracks.tcl
set clock_x ""
set index 0
foreach track [preferred_tracks $block [[[ord::get_db] getTech] findLayer $clock_pin_layer]] {
  set x [ord::dbu_to_microns $track]
  if {$index % $reserved_every == ($reserved_phase + $reserved_every / 2) % $reserved_every
      && ($clock_x eq "" || abs($x - $middle) < abs($clock_x - $middle))} {
    set clock_x $x
  }
  incr index
}
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary
place_edge {rst_n test_mode} south $end_pin_layer [expr {$middle - 3.84}] [expr {$middle - 1.92}]
place_edge {scan_en} south $end_pin_layer [expr {$middle + 1.92}] [expr {$middle + 1.92}]
place_edge [bits scan_in 0 15] south $end_pin_layer $pin_corner_keepout [expr {$middle - 10}]
place_edge [bits scan_out 0 15] south $end_pin_layer [expr {$middle + 10}] [expr {$die_width - $pin_corner_keepout}]
