include = "signoff/iau.limits.toml"
design = "design.json"

# The constraint audit of the final layout took over an hour at SS while
# other runs shared the machine.
patience = 6

# CI judges the routed DEF before fill with -D layout=build/flow/route.def.
[vars]
layout = "build/flow/final/iau.def"
stream = "build/flow/final/iau.gds"

[files]
synth = "build/synth/iau.v"
def = "$layout"
gds = "$stream"

[[mode]]
name = "func"
sdc = ["constraints/iau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iau_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
reason = "ring request level into the core clock, held until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write_q", "u_ring.access_address_q", "u_ring.access_wdata_q"]
reason = "access fields held from before the request rises until the acknowledge is seen, taken in the core only with the synchronized request high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_ack_n_q"]
reason = "acknowledge into the ring clock, active low so that the synchronizer's reset value reads as raised"

[[crossing]]
scheme = "synchroniser"
from = ["u_residency.core_ready_q"]
reason = "core-ready level, low in core reset and in the bitmap sweep, chooses the error answer in the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_rdata_q"]
reason = "read data held from the acknowledge until the request falls, taken in the ring clock only with the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset into its two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and 16 chains are stitched after placement; scan_out is tied low in the RTL, and scan_en low gives the functional netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch of chain 15 between the ring flops and the core flops, transparent while ring_clk is low, so that a shift never races across the two clock trees"
