{
  "top": "moorcroft_dfe",
  "files": [
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_reset_handshake.sv",
    "rtl/dfe_mbist_collar.sv",
    "rtl/dfe_sram_64x64.sv",
    "rtl/dfe_sram_256x64.sv",
    "rtl/dfe_in_fifo.sv",
    "rtl/dfe_out_fifo.sv",
    "rtl/dfe_spi.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_mbist.sv",
    "rtl/dfe_coef_base.sv",
    "rtl/dfe_coef_round.sv",
    "rtl/dfe_ff_slice.sv",
    "rtl/dfe_fb_slice.sv",
    "rtl/dfe_combine.sv",
    "rtl/dfe_sequencer.sv",
    "rtl/dfe_step_ctrl.sv",
    "rtl/dfe_capture.sv",
    "rtl/dfe_core.sv",
    "rtl/moorcroft_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "smp_clk",
      "period_ns": 46.468,
      "target_ns": 46.468
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_192"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=fifo",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=host",
      "+test=bist",
      "+test=saturation",
      "+test=impulse",
      "+test=step_floor",
      "+test=edge_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_symbol",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "DFE_FB_TAPS": 192
  }
}
