{
  "top": "ief",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_pkt",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ief_tb",
    "files": [
      "tb/ief_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=excision",
      "+test=startup",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=reset_both",
      "+test=test_mode",
      "+test=detector",
      "+test=quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ief_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_1k_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
