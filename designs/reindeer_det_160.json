{
  "top": "reindeer_det",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/mbist_collar_1p.sv",
    "rtl/pixel_input.sv",
    "rtl/line_buffer.sv",
    "rtl/booth_partial_products.sv",
    "rtl/csa_3to2.sv",
    "rtl/csa_4to2.sv",
    "rtl/csa_tree.sv",
    "rtl/predictor.sv",
    "rtl/residual_lines.sv",
    "rtl/matched_filter.sv",
    "rtl/sqrt_nonrestoring.sv",
    "rtl/noise_estimator.sv",
    "rtl/detector.sv",
    "rtl/event_queue.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/reindeer_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "reindeer_det_tb",
    "files": [
      "tb/reindeer_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=adaptation +period_ns=6.25",
      "+test=resets +period_ns=6.25",
      "+test=registers +period_ns=6.25",
      "+test=perframe,applytiming +period_ns=6.25",
      "+test=detector,backpressure +period_ns=6.25",
      "+test=zones +period_ns=6.25",
      "+test=saturation +period_ns=6.25",
      "+test=oddlines +period_ns=6.25",
      "+test=ratios +period_ns=6.25",
      "+test=mbist +mbist_cycle_bound=10500 +period_ns=6.25",
      "+test=mbistfaults +mbist_cycle_bound=10500 +mbist_fault=lb:column_coupling:1,cf2:mask:1,rl0:row_coupling:1,cs:alias:1,cf0:column_coupling:2,cf2:stuck1:2,rl1:stuck0:2,cs:mask:2,cf1:row_coupling:3,rl0:stuck1:3,rl1:mask:3,cs:stuck0:3 +period_ns=6.25"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reindeer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_160.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
