{
  "top": "chautauqua",
  "files": [
    "build/1125/tree/rtl/common/*.sv",
    "build/1125/tree/rtl/lane/*.sv",
    "build/1125/tree/rtl/crosstalk/*.sv",
    "build/1125/tree/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chautauqua_tb",
    "files": [
      "build/1125/tree/tb/chautauqua_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1125/tree/tests/cases"
    ],
    "plusargs": [
      "+test=echo_workload +revision=final +cases=build/1125/tree/tests/cases",
      "+test=echo_on +revision=final +cases=build/1125/tree/tests/cases",
      "+test=echo_toggle +revision=final +cases=build/1125/tree/tests/cases",
      "+test=echo_core_reset +revision=final +cases=build/1125/tree/tests/cases",
      "+test=echo_cfg_reset +revision=final +cases=build/1125/tree/tests/cases",
      "+test=echo_host +revision=final +cases=build/1125/tree/tests/cases",
      "+test=valid_gaps +revision=final +cases=build/1125/tree/tests/cases",
      "+test=skew_sweep +revision=final +cases=build/1125/tree/tests/cases",
      "+test=marker_loss +revision=final +cases=build/1125/tree/tests/cases",
      "+test=overflow_rails +revision=final +cases=build/1125/tree/tests/cases",
      "+test=enable_timing +revision=final +cases=build/1125/tree/tests/cases",
      "+test=axi +revision=final +cases=build/1125/tree/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/chautauqua_model.py",
  "macros": [
    "fakeregfile_32x46",
    "lane",
    "crosstalk"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chautauqua/config.mk",
    "sdc": [
      "constraints/1125/chautauqua.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_pair_per_cycle",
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
