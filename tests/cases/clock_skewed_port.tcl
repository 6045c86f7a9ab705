source [file dirname [info script]]/../../flow/settings.tcl

# One register behind req_valid is moved from its leaf of the tree onto the
# clock port's own net, so it is clocked far ahead of the mean arrival and
# the clock report must fail on the request interface.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(FLOW_LAYOUT)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

set moved ""
foreach pin [get_fanout -from [get_ports req_valid] -flat -endpoints_only] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  error "no register found behind req_valid"
}
puts "clock pin of $moved moved onto [$root getName]"
write_def $::env(BROKEN_LAYOUT)
exit 0
