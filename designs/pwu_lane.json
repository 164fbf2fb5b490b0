{
  "top": "pwu_lane",
  "files": [
    "rtl/pwu_pkg.sv",
    "rtl/pwu_clock_gate.sv",
    "rtl/pwu_ram_2p.sv",
    "rtl/pwu_lane_ctrl.sv",
    "rtl/pwu_recip.sv",
    "rtl/pwu_hom_eval.sv",
    "rtl/pwu_run_expand.sv",
    "rtl/pwu_win_addr.sv",
    "rtl/pwu_win_mem.sv",
    "rtl/pwu_gather.sv",
    "rtl/pwu_lane_out.sv",
    "rtl/pwu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pwu_tb",
    "files": [
      "rtl/pwu_ram_1p.sv",
      "rtl/pwu_sync.sv",
      "rtl/pwu_src_intake.sv",
      "rtl/pwu_pose_intake.sv",
      "rtl/pwu_row_dist.sv",
      "rtl/pwu_plane_seq.sv",
      "rtl/pwu_strip_buf.sv",
      "rtl/pwu_strip_out.sv",
      "rtl/pwu_apb_regs.sv",
      "rtl/pwu_top.sv",
      "tb/pwu_tb_stream_check.sv",
      "tb/pwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=late_source",
    "+test=boundary_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pwu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.tcl",
    "sdc": [
      "constraints/pwu_lane.func.sdc"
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
