{
  "top": "fbrx_align",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_delay.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/ref_delay_line.sv",
    "rtl/farrow_resampler.sv",
    "rtl/gain_stage.sv",
    "rtl/equalizer.sv",
    "rtl/timing_detector.sv",
    "rtl/delay_loop.sv",
    "rtl/lms_engine.sv",
    "rtl/capture_ctrl.sv",
    "rtl/lite_slave.sv",
    "rtl/fbrx_align.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbrx_align_tb",
    "files": [
      "tb/fbrx_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/fbrx_align_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps,delay_hold",
      "+test=delay_ramp,detector_phase",
      "+test=delay_min,gain_turned_tap",
      "+test=delay_max,centre_tap_hold",
      "+test=core_reset,reset_pending,reset_ready",
      "+test=bus_reset,held_write",
      "+test=readback",
      "+test=busy_bank,one_bank_read",
      "+test=registers",
      "+test=shift",
      "+test=capture_length"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbrx_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
