{
  "top": "iau",
  "files": [
    "rtl/iau_pkg.sv",
    "rtl/iau_sync.sv",
    "rtl/iau_reset_sync.sv",
    "rtl/iau_clock_gate.sv",
    "rtl/iau_sram_256x128.sv",
    "rtl/iau_sram_64x256.sv",
    "rtl/iau_restable.sv",
    "rtl/iau_residency.sv",
    "rtl/iau_intake.sv",
    "rtl/iau_ring.sv",
    "rtl/iau_alu.sv",
    "rtl/iau_lane.sv",
    "rtl/iau_linetags.sv",
    "rtl/iau_collide.sv",
    "rtl/iau_opqueue.sv",
    "rtl/iau_issue.sv",
    "rtl/iau_linebuf.sv",
    "rtl/iau_response.sv",
    "rtl/iau_l2if.sv",
    "rtl/iau_core.sv",
    "rtl/iau.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "iau_tb",
    "files": ["tb/iau_ref_model.sv", "tb/iau_tb_pkg.sv", "tb/iau_tb_l2.sv", "tb/iau_tb_ring.sv", "tb/iau_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=ops", "+test=miss", "+test=flush", "+test=hold",
                 "+test=credits", "+test=ring", "+test=reset", "+test=hits",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iau_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/iau_func.sdc"]},
  "goal": {"figure": "lane_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
