{
  "top": "edisto_sr",
  "files": [
    "build/edisto_sr_eco2/src/rtl/edisto_clock_gate.v",
    "build/edisto_sr_eco2/src/rtl/edisto_unit_gate.v",
    "build/edisto_sr_eco2/src/rtl/edisto_reset_sync.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sync2.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sram_512x16.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sram_64x64.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sram_256x64.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sram_1024x64.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sram_1024x32.v",
    "build/edisto_sr_eco2/src/rtl/edisto_linebuf.v",
    "build/edisto_sr_eco2/src/rtl/edisto_feature.v",
    "build/edisto_sr_eco2/src/rtl/edisto_order.v",
    "build/edisto_sr_eco2/src/rtl/edisto_search_lane.v",
    "build/edisto_sr_eco2/src/rtl/edisto_search.v",
    "build/edisto_sr_eco2/src/rtl/edisto_regress_slice.v",
    "build/edisto_sr_eco2/src/rtl/edisto_regress.v",
    "build/edisto_sr_eco2/src/rtl/edisto_detail_clamp.v",
    "build/edisto_sr_eco2/src/rtl/edisto_overlap.v",
    "build/edisto_sr_eco2/src/rtl/edisto_axil.v",
    "build/edisto_sr_eco2/src/rtl/edisto_regs.v",
    "build/edisto_sr_eco2/src/rtl/edisto_sr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.43,
      "target_ns": 9.43
    },
    {
      "port": "axi_clk",
      "period_ns": 18.86,
      "target_ns": 18.86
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
      "build/edisto_sr_eco2/src/tb/edisto_sr_tb.sv"
    ],
    "inc": [
      "build/edisto_sr_eco2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=pixelrate",
      "+test=frames",
      "+test=backpressure +seed=1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=tables",
      "+test=framing +then=limited",
      "+test=arith",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/edisto_sr_eco2/src/model/edisto_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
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
