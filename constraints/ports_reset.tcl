# CORE RESET
# rst_n has no budget of its own and enters a two-flop synchronizer, so it is
# treated as an asynchronous input. Its wire to the first stage is bounded by
# one core period and hold is cut.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
