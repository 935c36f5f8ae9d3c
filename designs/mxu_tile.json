{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_dot.sv",
    "rtl/mxu_accum.sv",
    "rtl/mxu_element.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": null,
  "bench": {
    "top": "mxu_tb",
    "files": [
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_decode.sv",
      "rtl/mxu_a_broadcast.sv",
      "rtl/mxu_b_permute.sv",
      "rtl/mxu_skew.sv",
      "rtl/mxu_drain.sv",
      "rtl/mxu_ring.sv",
      "rtl/mxu.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=gaps",
      "+test=workload"
    ],
    "instance": "dut.u_tile_0_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/mxu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
