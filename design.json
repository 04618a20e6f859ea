{
  "top": "tlpchk",
  "files": [
    "rtl/tlpchk_pkg.sv",
    "rtl/tlpchk_clock_gate.sv",
    "rtl/tlpchk_sync.sv",
    "rtl/tlpchk_sram_64x256.sv",
    "rtl/tlpchk_sram_256x128.sv",
    "rtl/tlpchk_sram_256x32.sv",
    "rtl/tlpchk_ingress.sv",
    "rtl/tlpchk_hold_buffer.sv",
    "rtl/tlpchk_window.sv",
    "rtl/tlpchk_decode.sv",
    "rtl/tlpchk_walk.sv",
    "rtl/tlpchk_gather.sv",
    "rtl/tlpchk_extractor.sv",
    "rtl/tlpchk_lane.sv",
    "rtl/tlpchk_sequencer.sv",
    "rtl/tlpchk_egress.sv",
    "rtl/tlpchk_async_fifo.sv",
    "rtl/tlpchk_ahb_slave.sv",
    "rtl/tlpchk_bridge.sv",
    "rtl/tlpchk_regs.sv",
    "rtl/tlpchk_log.sv",
    "rtl/tlpchk_control.sv",
    "rtl/tlpchk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tlpchk_tb",
    "files": [
      "tb/models/*.sv",
      "tb/tlpchk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=rules_masked",
      "+test=dense",
      "+test=spanning",
      "+test=stalls",
      "+test=reset_link",
      "+test=reset_hclk",
      "+test=ahb",
      "+test=frame",
      "+test=mix",
      "+test=groups"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlpchk_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
