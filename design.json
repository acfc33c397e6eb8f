{
  "top": "parrotlet_hdr",
  "files": [
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_divider_stage.sv",
    "rtl/hdr_frame_ctrl.sv",
    "rtl/hdr_gain_update.sv",
    "rtl/hdr_innovation.sv",
    "rtl/hdr_lane.sv",
    "rtl/hdr_level_memory.sv",
    "rtl/hdr_line_window.sv",
    "rtl/hdr_noise_table.sv",
    "rtl/hdr_pixel_eval.sv",
    "rtl/hdr_regbank.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_shadow_regs.sv",
    "rtl/hdr_sram_512x32.sv",
    "rtl/hdr_sram_512x64.sv",
    "rtl/hdr_stream_slice.sv",
    "rtl/parrotlet_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axil",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parrotlet_hdr_tb",
    "files": [
      "tb/parrotlet_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=back_to_back",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=registers",
      "+test=markers",
      "+test=sizes",
      "+test=extremes",
      "+test=stalls +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/parrotlet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/constraints/parrotlet_hdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
