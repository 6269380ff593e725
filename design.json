{
  "top": "masthead_cir",
  "files": [
    "rtl/cir_pkg.sv",
    "build/eco/rtl/common/*.sv",
    "rtl/lane/*.sv",
    "build/eco/rtl/spine/*.sv",
    "rtl/masthead_cir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_sample",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "masthead_cir_tb",
    "files": [
      "tb/masthead_cir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=detection",
      "+test=drift",
      "+test=backtoback",
      "+test=ring",
      "+test=bist +sram_fault0=0:a_even:sa1:5:60 +sram_fault1=1:b_even:cf_fall1:63:50:0 +sram_fault2=2:a_odd:cf_fall1:20:55:40 +sram_fault3=3:b_odd:tf_rise:33:49",
      "+test=backpressure",
      "+test=resets",
      "+test=wrap_sfd",
      "+test=edge",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/masthead.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "cir_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/masthead_cir/config.mk",
    "sdc": [
      "flow/sdc/masthead_cir_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detect_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}