{
  "top": "trg_top",
  "files": [
    "build/eco/rtl/trg_pkg.sv",
    "build/eco/rtl/cand_sort.sv",
    "build/eco/rtl/cfg_ctrl.sv",
    "build/eco/rtl/clk_gate.sv",
    "build/eco/rtl/col_gen.sv",
    "build/eco/rtl/fs_ctrl.sv",
    "build/eco/rtl/in_corr.sv",
    "build/eco/rtl/in_rx.sv",
    "build/eco/rtl/mem_bank.sv",
    "build/eco/rtl/mem_corr.sv",
    "build/eco/rtl/mem_result.sv",
    "build/eco/rtl/mem_template.sv",
    "build/eco/rtl/out_fmt.sv",
    "build/eco/rtl/part_cfg.sv",
    "build/eco/rtl/part_hop.sv",
    "build/eco/rtl/part_lane.sv",
    "build/eco/rtl/part_merge.sv",
    "build/eco/rtl/part_weights.sv",
    "build/eco/rtl/part_window.sv",
    "build/eco/rtl/res_store.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/trg_part.sv",
    "build/eco/rtl/trg_top.sv"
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
      "build/eco/tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases",
      "+test=latency +cases=build/eco/tests/cases",
      "+test=config +cases=build/eco/tests/cases",
      "+test=threshold +seed=2 +cases=build/eco/tests/cases",
      "+test=malformed +cases=build/eco/tests/cases",
      "+test=reset +seed=3 +cases=build/eco/tests/cases",
      "+test=busy +seed=4 +cases=build/eco/tests/cases",
      "+test=ties +cases=build/eco/tests/cases",
      "+test=partitions +cases=build/eco/tests/cases",
      "+test=reference +cases=build/eco/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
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
