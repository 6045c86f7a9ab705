# CORE AND RING CROSSINGS
# The clocks are asynchronous, so a clock group would be the usual answer, but
# it would leave the crossing wires unbounded. Request, acknowledge and held
# data pass two-flop synchronizers and the data is read two destination cycles
# after its request, so one core period bounds the skew between them. Hold
# has no meaning between unrelated edges and is cut.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
