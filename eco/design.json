{
  "top": "rmt_top",
  "files": [
    "build/eco/src/rtl/cg_icg.sv",
    "build/eco/src/rtl/eco_hook.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/lb_sram.sv",
    "build/eco/src/rtl/pix_ingest.sv",
    "build/eco/src/rtl/lb_ctrl.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/corr.sv",
    "build/eco/src/rtl/peak.sv",
    "build/eco/src/rtl/kf_mul.sv",
    "build/eco/src/rtl/kf_recip.sv",
    "build/eco/src/rtl/kf_regs.sv",
    "build/eco/src/rtl/proj.sv",
    "build/eco/src/rtl/kf_seq.sv",
    "build/eco/src/rtl/rec_out.sv",
    "build/eco/src/rtl/cfg_cdc.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/rmt_top.sv"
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
      "build/eco/src/tb/rmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=eco_limits",
      "+test=outside",
      "+test=eco_edges",
      "+test=markings",
      "+test=debug",
      "+test=debug_step_runner_up",
      "+test=faults_early_start",
      "+test=backpressure",
      "+test=eco_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rmt/top.py",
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
