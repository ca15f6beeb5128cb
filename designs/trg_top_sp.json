{
  "top": "trg_top",
  "files": [
    "build/src_sp/rtl/trg_pkg.sv",
    "build/src_sp/rtl/cand_sort.sv",
    "build/src_sp/rtl/cfg_ctrl.sv",
    "build/src_sp/rtl/clk_gate.sv",
    "build/src_sp/rtl/col_gen.sv",
    "build/src_sp/rtl/fs_ctrl.sv",
    "build/src_sp/rtl/in_corr.sv",
    "build/src_sp/rtl/in_rx.sv",
    "build/src_sp/rtl/mem_bank_sp.sv",
    "build/src_sp/rtl/mem_corr.sv",
    "build/src_sp/rtl/mem_result.sv",
    "build/src_sp/rtl/mem_template.sv",
    "build/src_sp/rtl/out_fmt.sv",
    "build/src_sp/rtl/part_cfg.sv",
    "build/src_sp/rtl/part_hop.sv",
    "build/src_sp/rtl/part_lane.sv",
    "build/src_sp/rtl/part_merge.sv",
    "build/src_sp/rtl/part_weights.sv",
    "build/src_sp/rtl/part_window.sv",
    "build/src_sp/rtl/res_store.sv",
    "build/src_sp/rtl/reset_sync.sv",
    "build/src_sp/rtl/trg_part.sv",
    "build/src_sp/rtl/trg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trg_tb",
    "files": [
      "build/src_sp/tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src_sp/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +cases=build/src_sp/tests/cases",
      "+test=latency +cases=build/src_sp/tests/cases",
      "+test=config +cases=build/src_sp/tests/cases",
      "+test=threshold +seed=2 +cases=build/src_sp/tests/cases",
      "+test=malformed +cases=build/src_sp/tests/cases",
      "+test=reset +seed=3 +cases=build/src_sp/tests/cases",
      "+test=sequence +seed=5 +cases=build/src_sp/tests/cases",
      "+test=busy +seed=4 +cases=build/src_sp/tests/cases",
      "+test=ties +cases=build/src_sp/tests/cases",
      "+test=partitions +cases=build/src_sp/tests/cases",
      "+test=reference +cases=build/src_sp/tests/cases",
      "+test=writer +latency_limit=1470 +interval_limit=1450 +cases=build/src_sp/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src_sp/model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "trg_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_top/top.mk",
    "sdc": [
      "constraints/trg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
