# Pintle-IAU, level iau: the specification's limits
kind = "block"
kit = "asap7"
cells = 170000                    # ceiling, twice the planned 85,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# PORTS, FUNCTIONAL
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# GOALS
[[goal]]
figure = "lane_throughput"
value = "bench_atomics_per_cycle / bench_alu_lanes"
min = 0.99

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# OUTLINE, fixed at RTL freeze: 1.6:1 at 56% starting utilization of the scan netlist
[[goal]]
figure = "die_area_um2"
max = 105088
