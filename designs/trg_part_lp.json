{
  "top": "trg_part",
  "files": [
    "build/src_lp/rtl/trg_pkg.sv",
    "build/src_lp/rtl/clk_gate.sv",
    "build/src_lp/rtl/part_cfg.sv",
    "build/src_lp/rtl/part_hop.sv",
    "build/src_lp/rtl/part_lane.sv",
    "build/src_lp/rtl/part_merge.sv",
    "build/src_lp/rtl/part_weights.sv",
    "build/src_lp/rtl/part_window.sv",
    "build/src_lp/rtl/mem_template.sv",
    "build/src_lp/rtl/trg_part.sv"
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
    "top": "part_tb",
    "files": [
      "tb/part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/part"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +cases=tests/cases/part",
      "+test=lanes +cases=tests/cases/part",
      "+test=chain +cases=tests/cases/part",
      "+test=config +cases=tests/cases/part",
      "+test=reset +cases=tests/cases/part",
      "+test=reference +cases=tests/cases/part",
      "+test=workload_sp +cases=tests/cases/part"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src_lp/model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_part/part.mk",
    "sdc": [
      "constraints/trg_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
