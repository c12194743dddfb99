{
  "top": "mla_tile",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "mclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mla_tile_tb",
    "files": ["tb/mla_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=b1",
      "+test=b12",
      "+test=numerics",
      "+test=backpressure +seed=1",
      "+test=pauses +seed=1",
      "+test=core_reset",
      "+test=management_reset",
      "+test=registers",
      "+test=pauses +case=q_groups_33_b1 +seed=2",
      "+test=pauses +case=b12 +seed=3",
      "+test=two_jobs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mla_model.py",
  "macros": ["mla_slice", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/tile.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
