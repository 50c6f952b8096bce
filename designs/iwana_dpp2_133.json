{
  "top": "iwana_dpp2",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_store.sv",
    "rtl/dpp_shaper.sv",
    "rtl/event_builder.sv",
    "rtl/frame_align.sv",
    "rtl/lane_front.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/readout_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/shaper_correct.sv",
    "rtl/shaper_deconv.sv",
    "rtl/shaper_energy.sv",
    "rtl/shaper_rise.sv",
    "rtl/spi_target.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/timestamp.sv",
    "rtl/window_bank.sv",
    "dpp2_133/rtl/hit_detect.sv",
    "dpp2/rtl/iwana_dpp2.sv",
    "dpp2/rtl/pass_sched.sv",
    "dpp2_133/rtl/reg_file.sv",
    "dpp2/rtl/ring_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "adc0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ro_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iwana_dpp2_tb",
    "files": [
      "dpp2/tb/iwana_dpp2_tb.sv"
    ],
    "inc": [],
    "data": [
      "dpp2_133/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000",
      "+test=align +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000",
      "+test=resets +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000",
      "+test=trigout +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000",
      "+test=lanes +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000",
      "+test=reserve +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000",
      "+test=pretrig0 +period_ns=7.5 +trig_pulse_cycles=37 +cases=dpp2_133/tests/cases/ +verilator+error+limit+100000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "dpp2/model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dpp_shaper"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iwana_dpp2_133_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
