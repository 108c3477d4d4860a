{
  "top": "lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chautauqua_tb",
    "files": [
      "rtl/crosstalk/*.sv",
      "rtl/top/*.sv",
      "tb/chautauqua_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=valid_gaps",
      "+test=skew",
      "+test=marker_loss",
      "+test=overflow",
      "+test=freeze",
      "+test=upstream_mode",
      "+test=tap_enable",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=wrapped_decisions",
      "+test=axi"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/chautauqua_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Power 128-Tap Digital Adaptive Equalizer for Broadband Modems",
      "Direct and Recursive Filters",
      "An Optimized Architecture for Dynamic Reconfigurable FIR Filter in Speech Processing"
    ]
  }
}
