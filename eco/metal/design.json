{
  "top": "rmt_top",
  "files": [
    "build/metal/src/rtl/cg_icg.sv",
    "build/metal/src/rtl/eco_hook.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/rst_sync.sv",
    "build/metal/src/rtl/lb_sram.sv",
    "build/metal/src/rtl/pix_ingest.sv",
    "build/metal/src/rtl/lb_ctrl.sv",
    "build/metal/src/rtl/corr_lane.sv",
    "build/metal/src/rtl/corr.sv",
    "build/metal/src/rtl/peak.sv",
    "build/metal/src/rtl/kf_mul.sv",
    "build/metal/src/rtl/kf_recip.sv",
    "build/metal/src/rtl/kf_regs.sv",
    "build/metal/src/rtl/proj.sv",
    "build/metal/src/rtl/kf_seq.sv",
    "build/metal/src/rtl/rec_out.sv",
    "build/metal/src/rtl/cfg_cdc.sv",
    "build/metal/src/rtl/apb_regs.sv",
    "build/metal/src/rtl/rmt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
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
    "top": "rmt_tb",
    "files": [
      "build/metal/src/tb/rmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=band_mask_reset",
      "+test=apb_reset",
      "+test=limits",
      "+test=outside",
      "+test=short",
      "+test=band_mask",
      "+test=debug",
      "+test=debug_step_runner_up",
      "+test=faults_early_start",
      "+test=backpressure",
      "+test=band_mask_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/rmt/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
