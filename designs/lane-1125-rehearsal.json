{
  "top": "lane",
  "files": [
    "build/metal/rehearsal/tree/rtl/common/*.sv",
    "build/metal/rehearsal/tree/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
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
      "build/metal/rehearsal/tree/rtl/crosstalk/*.sv",
      "build/metal/rehearsal/tree/rtl/top/*.sv",
      "build/metal/rehearsal/tree/tb/chautauqua_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/rehearsal/tree/tests/cases"
    ],
    "plusargs": [
      "+test=echo_workload +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=echo_on +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=echo_toggle +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=echo_core_reset +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=echo_cfg_reset +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=echo_host +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=valid_gaps +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=skew +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=overflow_rails +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=enable_timing +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=axi +revision=final +cases=build/metal/rehearsal/tree/tests/cases",
      "+test=frozen_status +revision=final +cases=build/metal/rehearsal/tree/tests/cases"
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
      "constraints/1125/lane.func.sdc"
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
