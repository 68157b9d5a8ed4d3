{
  "top": "sch_plane",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/phase_counter.sv",
    "rtl/ing_writer.sv",
    "rtl/voq_bank.sv",
    "rtl/cell_reader.sv",
    "rtl/weight_quant.sv",
    "rtl/bid_engine.sv",
    "rtl/bid_arbiter.sv",
    "rtl/price_unit.sv",
    "rtl/auction_matcher.sv",
    "rtl/match_dispatch.sv",
    "rtl/egress_port.sv",
    "rtl/xbar.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_receiver.sv",
    "rtl/cnt_responder.sv",
    "rtl/stat_counters.sv",
    "rtl/sch_plane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "sch_plane_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/cell_source.sv",
      "tb/cell_sink.sv",
      "tb/scoreboard.sv",
      "tb/sch_plane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=model",
      "+test=backpressure",
      "+test=hotspot",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=violations",
      "+test=framing_credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sch_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/sch_plane_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
