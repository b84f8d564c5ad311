{
  "top": "tdmd",
  "files": [
    "rtl/tdmd_sync.sv",
    "rtl/tdmd_reset_sync.sv",
    "rtl/tdmd_clock_gate.sv",
    "rtl/tdmd_sram.sv",
    "rtl/tdmd_input.sv",
    "rtl/tdmd_nco.sv",
    "rtl/tdmd_derotator.sv",
    "rtl/tdmd_strip_loop.sv",
    "rtl/tdmd_estimator.sv",
    "rtl/tdmd_demapper.sv",
    "rtl/tdmd_diversity.sv",
    "rtl/tdmd_output.sv",
    "rtl/tdmd_datapath.sv",
    "rtl/tdmd_regs.sv",
    "rtl/tdmd_cdc.sv",
    "rtl/tdmd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dmd", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_dmd_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tdmd_tb",
    "files": ["tb/tdmd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +valid_pct=70 +ready_pct=60 +stall_len=200 +seed=3",
      "+test=reset_dmd +seed=5",
      "+test=reset_apb +seed=7",
      "+test=leads_short +valid_pct=85 +ready_pct=80 +slot0_pause=6 +seed=11",
      "+test=leads_long",
      "+test=frame_faults +seed=13",
      "+test=rotation_config +seed=17"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdmd_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tdmd_func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
