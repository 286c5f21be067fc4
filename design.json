{
  "top": "yangqin_lom",
  "files": [
    "rtl/lom_pkg.sv",
    "rtl/lom_accumulator.sv",
    "rtl/lom_clock_gate.sv",
    "rtl/lom_control.sv",
    "rtl/lom_feature_outbuf.sv",
    "rtl/lom_feature_store.sv",
    "rtl/lom_fit.sv",
    "rtl/lom_fit_covariance.sv",
    "rtl/lom_fit_delay.sv",
    "rtl/lom_fit_edge.sv",
    "rtl/lom_fit_matrix.sv",
    "rtl/lom_fit_norm11.sv",
    "rtl/lom_fit_power.sv",
    "rtl/lom_fit_residual.sv",
    "rtl/lom_fit_scale.sv",
    "rtl/lom_fit_unit.sv",
    "rtl/lom_lane.sv",
    "rtl/lom_list_merge.sv",
    "rtl/lom_map_store.sv",
    "rtl/lom_match.sv",
    "rtl/lom_match_control.sv",
    "rtl/lom_merge.sv",
    "rtl/lom_regs.sv",
    "rtl/lom_round.sv",
    "rtl/lom_rsqrt_table.sv",
    "rtl/lom_selector.sv",
    "rtl/lom_sram_256x128.sv",
    "rtl/lom_sram_256x64.sv",
    "rtl/lom_transform.sv",
    "rtl/yangqin_lom.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888888, "target_ns": 0.888888},
    {"port": "lite_clk", "period_ns": 1.777777, "target_ns": 1.777777}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "yangqin_lom_tb",
    "files": ["tb/lom_tb_pkg.sv", "tb/lom_protocol_checker.sv", "tb/yangqin_lom_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=select",
      "+test=map_full",
      "+test=dense",
      "+test=collide",
      "+test=voxel",
      "+test=mirror",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=regs",
      "+test=core_reset",
      "+test=lite_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lom_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_feature", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
