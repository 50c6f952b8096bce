{
  "top": "iwana_dpp",
  "files": ["build/eco1/src/rtl/adc_capture.sv",
            "build/eco1/src/rtl/cdc_fifo.sv",
            "rtl/clock_gate.sv",
            "build/eco1/src/rtl/clock_mux.sv",
            "build/eco1/src/rtl/coef_store.sv",
            "rtl/dpp_shaper.sv",
            "build/eco1/src/rtl/event_builder.sv",
            "build/eco1/src/rtl/frame_align.sv",
            "build/eco1/src/rtl/hit_detect.sv",
            "build/eco1/src/rtl/iwana_dpp.sv",
            "build/eco1/src/rtl/lane_front.sv",
            "build/eco1/src/rtl/pad_in.sv",
            "build/eco1/src/rtl/pad_out.sv",
            "build/eco1/src/rtl/pass_sched.sv",
            "build/eco1/src/rtl/readout_tx.sv",
            "build/eco1/src/rtl/reg_file.sv",
            "build/eco1/src/rtl/reset_sync.sv",
            "build/eco1/src/rtl/ring_ctrl.sv",
            "rtl/shaper_correct.sv",
            "rtl/shaper_deconv.sv",
            "rtl/shaper_energy.sv",
            "rtl/shaper_rise.sv",
            "build/eco1/src/rtl/spi_target.sv",
            "build/eco1/src/rtl/sram_256x32.sv",
            "rtl/sram_512x32.sv",
            "build/eco1/src/rtl/sync_2ff.sv",
            "build/eco1/src/rtl/timestamp.sv",
            "build/eco1/src/rtl/window_bank.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.5106, "target_ns": 8.5106},
    {"port": "adc0_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "adc1_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "adc2_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "adc3_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ro_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "iwana_dpp_tb",
    "files": ["build/eco1/src/tb/iwana_dpp_tb.sv"],
    "inc": [],
    "data": ["build/eco1/src/tests/cases"],
    "seconds": 39,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +verilator+error+limit+100000",
                 "+test=align +verilator+error+limit+100000",
                 "+test=resets +verilator+error+limit+100000",
                 "+test=trigout +verilator+error+limit+100000",
                 "+test=reserve +verilator+error+limit+100000",
                 "+test=pretrig0 +verilator+error+limit+100000"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "dpp_shaper"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/iwana_dpp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
