{
  "top": "trg_part",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/part_cfg.sv",
    "rtl/part_hop.sv",
    "rtl/part_lane.sv",
    "rtl/part_merge.sv",
    "rtl/part_weights.sv",
    "rtl/part_window.sv",
    "rtl/mem_template.sv",
    "rtl/trg_part.sv"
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
      "rtl/cand_sort.sv",
      "rtl/cfg_ctrl.sv",
      "rtl/col_gen.sv",
      "rtl/fs_ctrl.sv",
      "rtl/in_corr.sv",
      "rtl/in_rx.sv",
      "rtl/mem_bank.sv",
      "rtl/mem_corr.sv",
      "rtl/mem_result.sv",
      "rtl/out_fmt.sv",
      "rtl/res_store.sv",
      "rtl/reset_sync.sv",
      "rtl/trg_top.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=threshold +seed=2",
      "+test=malformed",
      "+test=reset +seed=3",
      "+test=busy +seed=4",
      "+test=ties",
      "+test=partitions",
      "+test=reference"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_part/part.mk",
    "sdc": [
      "constraints/trg_part_160.func.sdc"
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
