{
  "top": "mpe_tile",
  "files": ["rtl/mpe_pkg.sv", "rtl/mpe_[!p]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mpe_tile_tb",
    "files": ["tb/mpe_tile_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 13,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=random",
      "+test=hotnode",
      "+test=roundturn",
      "+test=backpressure",
      "+test=regport",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=stress",
      "+test=arith",
      "+test=buffer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpe_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": "rtl/macros/fakeram_256x128.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.sv"},
    {"name": "fakeram7_128x64", "model": "rtl/macros/fakeram7_128x64.sv"},
    {"name": "mpe_agg"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/mpe_tile/config.mk", "sdc": ["constraints/mpe_tile.sdc"]},
  "goal": {"figure": "bench_edges_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["NDPGNN: near-data processing for GNNs"]}
}
