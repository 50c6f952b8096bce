{
  "top": "dpp_shaper",
  "files": [
    "rtl/dpp_shaper.sv",
    "rtl/shaper_*.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpp_shaper_tb",
    "files": [
      "rtl/dpp_shaper.sv",
      "rtl/shaper_*.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_512x32.sv",
      "tb/dpp_shaper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/shaper"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+period_ns=7.5 +verilator+error+limit+100000"
    ],
    "seconds": 2
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dpp_shaper_133.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
