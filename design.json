{
  "top": "ldt",
  "files": [
    "rtl/ldt_accumulator.sv",
    "rtl/ldt_band_reader.sv",
    "rtl/ldt_band_writer.sv",
    "rtl/ldt_clock_gate.sv",
    "rtl/ldt_column_summer.sv",
    "rtl/ldt_kalman_engine.sv",
    "rtl/ldt_kalman_microcode.sv",
    "rtl/ldt_mbist.sv",
    "rtl/ldt_mbist_compare.sv",
    "rtl/ldt_multiplier.sv",
    "rtl/ldt_pixel_ingress.sv",
    "rtl/ldt_reciprocal.sv",
    "rtl/ldt_register_file.sv",
    "rtl/ldt_reset_sync.sv",
    "rtl/ldt_scorer_array.sv",
    "rtl/ldt_scorer_lane.sv",
    "rtl/ldt_sram_512x32.sv",
    "rtl/ldt_sram_64x64.sv",
    "rtl/ldt_state_egress.sv",
    "rtl/ldt_status_counters.sv",
    "rtl/ldt_sync2.sv",
    "rtl/ldt_tap.sv",
    "rtl/ldt_tdo_buffer.sv",
    "rtl/ldt_window_control.sv",
    "rtl/ldt_window_writer.sv",
    "rtl/ldt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldt_tb",
    "files": [
      "tb/ldt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_abort",
      "+test=tap",
      "+test=axil",
      "+test=resets +seed=1",
      "+test=framing",
      "+test=edges",
      "+test=backpressure",
      "+test=vsum4_first",
      "+test=odd_width"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldt_func.sdc"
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