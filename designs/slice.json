{
  "top": "mla_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/fp32_add.sv",
    "rtl/common/fp32_mul.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mla_tile_tb",
    "files": ["rtl/common/sync_2ff.sv", "rtl/common/sync_reset.sv", "rtl/top/*.sv", "tb/mla_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice_0",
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
      "+test=pauses +case=b1 +seed=2",
      "+test=pauses +case=b12 +seed=3",
      "+test=two_jobs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mla_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice.mk", "sdc": ["constraints/slice.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
