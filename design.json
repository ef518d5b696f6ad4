{
  "top": "mci",
  "files": [
    "rtl/mci_pkg.sv",
    "rtl/mci.sv",
    "rtl/mci_apb_regs.sv",
    "rtl/mci_bilinear.sv",
    "rtl/mci_blend.sv",
    "rtl/mci_cfg_cdc.sv",
    "rtl/mci_clock_gate.sv",
    "rtl/mci_confidence.sv",
    "rtl/mci_line_ctrl.sv",
    "rtl/mci_match.sv",
    "rtl/mci_pattern.sv",
    "rtl/mci_position.sv",
    "rtl/mci_reset_sync.sv",
    "rtl/mci_row_fetch.sv",
    "rtl/mci_row_sched.sv",
    "rtl/mci_sram_row.sv",
    "rtl/mci_sram_vec.sv",
    "rtl/mci_stream_rx.sv",
    "rtl/mci_sync.sv",
    "rtl/mci_vec_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mci_tb",
    "files": [
      "tb/mci_tb_pkg.sv",
      "tb/mci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/virus.hex",
      "tests/cases/jumps.hex",
      "tests/cases/pan.hex",
      "tests/cases/spread.hex",
      "tests/cases/extreme.hex",
      "tests/cases/random.hex",
      "tests/cases/stripes.hex"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=motion",
      "+test=edges",
      "+test=reset",
      "+test=presetn",
      "+test=both_resets",
      "+test=lead",
      "+test=framing",
      "+test=apb",
      "+test=force_blend",
      "+test=force_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mci_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mci_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}