# CORE CLOCK
create_clock -name clk -period 900 [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# MARGINS
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
