{
  "top": "pwu_top",
  "files": [
    "build/w16/tree/rtl/pwu_pkg.sv",
    "build/w16/tree/rtl/pwu_clock_gate.sv",
    "build/w16/tree/rtl/pwu_ram_2p.sv",
    "build/w16/tree/rtl/pwu_ram_1p.sv",
    "build/w16/tree/rtl/pwu_sync.sv",
    "build/w16/tree/rtl/pwu_reset_flag_sync.sv",
    "build/w16/tree/rtl/pwu_lane_ctrl.sv",
    "build/w16/tree/rtl/pwu_recip.sv",
    "build/w16/tree/rtl/pwu_hom_eval.sv",
    "build/w16/tree/rtl/pwu_run_expand.sv",
    "build/w16/tree/rtl/pwu_win_addr.sv",
    "build/w16/tree/rtl/pwu_win_mem.sv",
    "build/w16/tree/rtl/pwu_gather.sv",
    "build/w16/tree/rtl/pwu_lane_out.sv",
    "build/w16/tree/rtl/pwu_lane.sv",
    "build/w16/tree/rtl/pwu_src_intake.sv",
    "build/w16/tree/rtl/pwu_pose_intake.sv",
    "build/w16/tree/rtl/pwu_row_dist.sv",
    "build/w16/tree/rtl/pwu_plane_seq.sv",
    "build/w16/tree/rtl/pwu_strip_buf.sv",
    "build/w16/tree/rtl/pwu_strip_out.sv",
    "build/w16/tree/rtl/pwu_apb_regs.sv",
    "build/w16/tree/rtl/pwu_top.sv"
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
      "build/w16/tree/tb/pwu_tb_stream_check.sv",
      "build/w16/tree/tb/pwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_w16"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases_w16",
      "+test=latency +cases=tests/cases_w16",
      "+test=core_reset +cases=tests/cases_w16",
      "+test=apb_reset +cases=tests/cases_w16",
      "+test=backpressure +cases=tests/cases_w16",
      "+test=source_faults +cases=tests/cases_w16",
      "+test=envelope +cases=tests/cases_w16",
      "+test=out_of_envelope +cases=tests/cases_w16",
      "+test=pose_replace +cases=tests/cases_w16",
      "+test=registers +cases=tests/cases_w16",
      "+test=boundary_reset +cases=tests/cases_w16",
      "+test=stalled +cases=tests/cases_w16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/w16/tree/model/pwu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pwu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/w16/tree/flow/top/config.tcl",
    "sdc": [
      "build/w16/tree/constraints/pwu_top.func.sdc"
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
