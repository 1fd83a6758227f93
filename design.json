{
  "top": "edisto_sr",
  "files": [
    "rtl/edisto_clock_gate.v",
    "rtl/edisto_unit_gate.v",
    "rtl/edisto_reset_sync.v",
    "rtl/edisto_sync2.v",
    "rtl/edisto_sram_512x16.v",
    "rtl/edisto_sram_64x64.v",
    "rtl/edisto_sram_256x64.v",
    "rtl/edisto_sram_2048x64.v",
    "rtl/edisto_sram_1024x32.v",
    "rtl/edisto_linebuf.v",
    "rtl/edisto_feature.v",
    "rtl/edisto_order.v",
    "rtl/edisto_search_lane.v",
    "rtl/edisto_search.v",
    "rtl/edisto_regress_slice.v",
    "rtl/edisto_regress.v",
    "rtl/edisto_detail_clamp.v",
    "rtl/edisto_overlap.v",
    "rtl/edisto_axil.v",
    "rtl/edisto_regs.v",
    "rtl/edisto_sr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edisto_sr_tb",
    "files": [
      "tb/edisto_sr_tb.sv"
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
      "+test=workload +eco_cases=tests/cases/",
      "+test=idle +eco_cases=tests/cases/",
      "+test=quarter +eco_cases=tests/cases/",
      "+test=pixelrate +eco_cases=tests/cases/",
      "+test=frames +eco_cases=tests/cases/",
      "+test=backpressure +seed=1 +eco_cases=tests/cases/",
      "+test=reset_core +eco_cases=tests/cases/",
      "+test=reset_axi +eco_cases=tests/cases/",
      "+test=tables +eco_cases=tests/cases/",
      "+test=framing +then=limited +eco_cases=tests/cases/",
      "+test=arith +eco_cases=tests/cases/",
      "+test=backpressure +seed=2 +eco_cases=tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/edisto_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
