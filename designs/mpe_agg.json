{
  "top": "mpe_agg",
  "files": ["rtl/mpe_pkg.sv", "rtl/mpe_bf16_*.sv", "rtl/mpe_fp32_*.sv", "rtl/mpe_bank_ram.sv", "rtl/mpe_agg*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mpe_tile_tb",
    "files": [
      "rtl/mpe_broadcast*.sv",
      "rtl/mpe_[c-eg-oq-z]*.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeram7_128x64.sv",
      "tb/mpe_tile_tb.sv"
    ],
    "inc": [],
    "data": ["tb/vectors"],
    "instance": "dut.u_agg0",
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
  "macros": [{"name": "fakeram_256x128", "model": "rtl/macros/fakeram_256x128.sv"}],
  "platform": "asap7",
  "flow": {"config": "flow/mpe_agg/config.mk", "sdc": ["constraints/mpe_agg.sdc"]},
  "goal": {"figure": "bench_edges_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["NDPGNN: near-data processing for GNNs"]}
}
