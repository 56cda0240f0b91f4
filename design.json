{
  "top": "rmt_top",
  "files": [
    "rtl/cg_icg.sv",
    "rtl/eco_hook.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/lb_sram.sv",
    "rtl/pix_ingest.sv",
    "rtl/lb_ctrl.sv",
    "rtl/corr_lane.sv",
    "rtl/corr.sv",
    "rtl/peak.sv",
    "rtl/kf_mul.sv",
    "rtl/kf_recip.sv",
    "rtl/kf_regs.sv",
    "rtl/proj.sv",
    "rtl/kf_seq.sv",
    "rtl/rec_out.sv",
    "rtl/cfg_cdc.sv",
    "rtl/apb_regs.sv",
    "rtl/rmt_top.sv"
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
      "tb/rmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=limits",
      "+test=outside",
      "+test=short_late_transfer",
      "+test=markings",
      "+test=debug",
      "+test=debug_step_runner_up",
      "+test=faults_early_start",
      "+test=backpressure",
      "+test=update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmt/top.py",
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
