// ADC bus capture

module adc_capture (
  input  logic        adc_clk,
  input  logic        rst_adc_n,
  input  logic [13:0] adc_d,

  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        soft_rst_capture,
  input  logic        cal_swap,
  input  logic [1:0]  cal_offset,

  // Core side of the crossing FIFO
  output logic        bus_up,
  output logic        word_valid,
  output logic [55:0] word_data,
  output logic [3:0]  word_level,
  input  logic        word_pop,
  output logic        word_dropped
);

  assign bus_up       = 1'b0;
  assign word_valid   = 1'b0;
  assign word_data    = '0;
  assign word_level   = '0;
  assign word_dropped = 1'b0;

endmodule
