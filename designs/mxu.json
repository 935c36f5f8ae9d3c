{
  "top": "mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_dot.sv",
    "rtl/mxu_accum.sv",
    "rtl/mxu_element.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_decode.sv",
    "rtl/mxu_a_broadcast.sv",
    "rtl/mxu_b_permute.sv",
    "rtl/mxu_skew.sv",
    "rtl/mxu_drain.sv",
    "rtl/mxu_ring.sv",
    "rtl/mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mxu_tb",
    "files": ["tb/mxu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=arith",
      "+test=bcast",
      "+test=lead_min",
      "+test=lead_max",
      "+test=after_reset",
      "+test=core_reset",
      "+test=ring",
      "+test=config_reset",
      "+test=ring_first_flit",
      "+test=gaps",
      "+test=pause",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": ["mxu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/mxu_func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": 128},
  "lineage": {"kind": "own", "documents": []}
}
