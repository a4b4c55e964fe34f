{
  "top": "gienah_fpr",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/weight_ram.sv",
    "rtl/lms_lane.sv",
    "rtl/afe_if.sv",
    "rtl/cds.sv",
    "rtl/ref_dist.sv",
    "rtl/pix_out.sv",
    "rtl/disp_track.sv",
    "rtl/scan_sched.sv",
    "rtl/apb_regs_core.sv",
    "rtl/apb_regs.sv",
    "rtl/gienah_fpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.3, "target_ns": 7.3},
    {"port": "apb_pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gienah_fpr_tb",
    "files": [
      "tb/gienah_fpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=host",
      "+test=display",
      "+test=scheduler",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_length +seed=1",
      "+test=reset_length +seed=2",
      "+test=registers",
      "+test=row_edges",
      "+test=frame_settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gienah_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
