{
  "top": "ifec_top",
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
    "rtl/ifec_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/register_ring_stage.sv",
    "rtl/lane_switch.sv",
    "rtl/fec_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/register_bank.sv",
    "rtl/ifec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifec_top_tb",
    "files": [
      "tb/ifec_ref_pkg.sv",
      "build/bench/ifec_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=counters",
      "+test=score_limit",
      "+test=gaps",
      "+test=sort",
      "+test=lane_map",
      "+test=hreset",
      "+test=core_reset",
      "+test=snapshot_reset",
      "+test=ahb",
      "+test=min_reset +verilator+rand+reset+2",
      "+test=snapshot_flag"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ifec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "ifec_lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
