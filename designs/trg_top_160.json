{
  "top": "trg_top",
  "files": [
    "rtl/trg_pkg.sv",
    "build/src_2.1/rtl/cand_sort.sv",
    "build/src_2.1/rtl/cfg_ctrl.sv",
    "rtl/clk_gate.sv",
    "build/src_2.1/rtl/col_gen.sv",
    "build/src_2.1/rtl/fs_ctrl.sv",
    "build/src_2.1/rtl/in_corr.sv",
    "build/src_2.1/rtl/in_rx.sv",
    "build/src_2.1/rtl/mem_bank.sv",
    "build/src_2.1/rtl/mem_corr.sv",
    "build/src_2.1/rtl/mem_result.sv",
    "rtl/mem_template.sv",
    "build/src_2.1/rtl/out_fmt.sv",
    "rtl/part_cfg.sv",
    "rtl/part_hop.sv",
    "rtl/part_lane.sv",
    "rtl/part_merge.sv",
    "rtl/part_weights.sv",
    "rtl/part_window.sv",
    "build/src_2.1/rtl/res_store.sv",
    "build/src_2.1/rtl/reset_sync.sv",
    "rtl/trg_part.sv",
    "build/src_2.1/rtl/trg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/src_2.1/tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src_2.1/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +cases=build/src_2.1/tests/cases",
      "+test=latency +cases=build/src_2.1/tests/cases",
      "+test=config +cases=build/src_2.1/tests/cases",
      "+test=threshold +seed=2 +cases=build/src_2.1/tests/cases",
      "+test=malformed +cases=build/src_2.1/tests/cases",
      "+test=reset +seed=3 +cases=build/src_2.1/tests/cases",
      "+test=sequence +seed=5 +cases=build/src_2.1/tests/cases",
      "+test=busy +seed=4 +cases=build/src_2.1/tests/cases",
      "+test=ties +cases=build/src_2.1/tests/cases",
      "+test=partitions +cases=build/src_2.1/tests/cases",
      "+test=reference +cases=build/src_2.1/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src_2.1/model/trg_model.py",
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
      "constraints/trg_top_160.func.sdc"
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
