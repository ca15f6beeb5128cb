{
  "top": "trg_top",
  "files": [
    "build/src_bist/rtl/trg_pkg.sv",
    "build/src_bist/rtl/bist_cfg.sv",
    "build/src_bist/rtl/bist_in.sv",
    "build/src_bist/rtl/bist_out.sv",
    "build/src_bist/rtl/cand_sort.sv",
    "build/src_bist/rtl/cfg_ctrl.sv",
    "build/src_bist/rtl/clk_gate.sv",
    "build/src_bist/rtl/col_gen.sv",
    "build/src_bist/rtl/fs_ctrl.sv",
    "build/src_bist/rtl/in_corr.sv",
    "build/src_bist/rtl/in_rx.sv",
    "build/src_bist/rtl/mem_bank.sv",
    "build/src_bist/rtl/mem_corr.sv",
    "build/src_bist/rtl/mem_result.sv",
    "build/src_bist/rtl/mem_template.sv",
    "build/src_bist/rtl/out_fmt.sv",
    "build/src_bist/rtl/part_cfg.sv",
    "build/src_bist/rtl/part_hop.sv",
    "build/src_bist/rtl/part_lane.sv",
    "build/src_bist/rtl/part_merge.sv",
    "build/src_bist/rtl/part_weights.sv",
    "build/src_bist/rtl/part_window.sv",
    "build/src_bist/rtl/res_store.sv",
    "build/src_bist/rtl/reset_sync.sv",
    "build/src_bist/rtl/trg_part.sv",
    "build/src_bist/rtl/trg_top.sv"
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
      "build/src_bist/tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src_bist/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +cases=build/src_bist/tests/cases",
      "+test=latency +cases=build/src_bist/tests/cases",
      "+test=config +cases=build/src_bist/tests/cases",
      "+test=threshold +seed=2 +cases=build/src_bist/tests/cases",
      "+test=malformed +cases=build/src_bist/tests/cases",
      "+test=reset +seed=3 +cases=build/src_bist/tests/cases",
      "+test=sequence +seed=5 +cases=build/src_bist/tests/cases",
      "+test=busy +seed=4 +cases=build/src_bist/tests/cases",
      "+test=ties +cases=build/src_bist/tests/cases",
      "+test=partitions +cases=build/src_bist/tests/cases",
      "+test=reference +cases=build/src_bist/tests/cases",
      "+test=bist +cases=build/src_bist/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src_bist/model/trg_model.py",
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
      "constraints/trg_top.func.sdc",
      "constraints/trg_top_bist.func.sdc"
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
