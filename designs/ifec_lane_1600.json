{
  "top": "ifec_lane",
  "files": [
    "rtl/ifec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p.sv",
    "rtl/cw_gearbox.sv",
    "rtl/syndrome_unit.sv",
    "rtl/lrp_sort.sv",
    "rtl/chase_patterns.sv",
    "rtl/chase_evaluator.sv",
    "rtl/candidate_select.sv",
    "rtl/word_correct.sv",
    "rtl/symbol_gearbox.sv",
    "rtl/conv_deinterleaver.sv",
    "rtl/ifec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ifec_lane_tb",
    "files": [
      "tb/ifec_ref_pkg.sv",
      "tb/ifec_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=vectors",
      "+test=gaps",
      "+test=align",
      "+test=deinterleave",
      "+test=reset",
      "+test=errors +seed=2",
      "+test=align +seed=2",
      "+test=deinterleave +seed=2",
      "+test=reset +seed=2",
      "+test=gaps +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ifec_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
