{
  "top": "pwu_top",
  "files": [
    "build/eco/src_04h/rtl/pwu_pkg.sv",
    "build/eco/src_04h/rtl/pwu_clock_gate.sv",
    "build/eco/src_04h/rtl/pwu_ram_2p.sv",
    "build/eco/src_04h/rtl/pwu_ram_1p.sv",
    "build/eco/src_04h/rtl/pwu_sync.sv",
    "build/eco/src_04h/rtl/pwu_reset_flag_sync.sv",
    "build/eco/src_04h/rtl/pwu_lane_ctrl.sv",
    "build/eco/src_04h/rtl/pwu_recip.sv",
    "build/eco/src_04h/rtl/pwu_hom_eval.sv",
    "build/eco/src_04h/rtl/pwu_run_expand.sv",
    "build/eco/src_04h/rtl/pwu_win_addr.sv",
    "build/eco/src_04h/rtl/pwu_win_mem.sv",
    "build/eco/src_04h/rtl/pwu_gather.sv",
    "build/eco/src_04h/rtl/pwu_lane_out.sv",
    "build/eco/src_04h/rtl/pwu_lane.sv",
    "build/eco/src_04h/rtl/pwu_src_intake.sv",
    "build/eco/src_04h/rtl/pwu_pose_intake.sv",
    "build/eco/src_04h/rtl/pwu_row_dist.sv",
    "build/eco/src_04h/rtl/pwu_plane_seq.sv",
    "build/eco/src_04h/rtl/pwu_strip_buf.sv",
    "build/eco/src_04h/rtl/pwu_strip_out.sv",
    "build/eco/src_04h/rtl/pwu_apb_regs.sv",
    "build/eco/src_04h/rtl/pwu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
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
    "top": "pwu_tb",
    "files": [
      "build/eco/src_04h/tb/pwu_tb_stream_check.sv",
      "build/eco/src_04h/tb/pwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=source_faults",
      "+test=envelope",
      "+test=out_of_envelope",
      "+test=pose_replace",
      "+test=registers",
      "+test=boundary_reset",
      "+test=stalled"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src_04h/model/pwu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pwu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top_04h/config.tcl",
    "sdc": [
      "constraints/pwu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
