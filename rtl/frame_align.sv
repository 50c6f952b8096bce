// Frame aligner

module frame_align (
  input  logic              core_clk,
  input  logic              rst_n,

  // Buses
  input  logic [3:0]        bus_up,
  input  logic [3:0]        word_valid,
  input  logic [3:0][55:0]  word_data,
  input  logic [3:0][3:0]   word_level,
  output logic [3:0]        word_pop,
  input  logic [3:0]        word_dropped,

  // Calibration state
  input  logic              cal_write,
  output logic [3:0]        bus_uncal,

  // Frame: channel c in bits 28c+27:28c, sample 2j in the low half
  output logic              frame_valid,
  output logic [223:0]      frame_data,

  output logic [2:0]        inc_missing_words
);

  assign word_pop          = '0;
  assign bus_uncal         = '1;
  assign frame_valid       = 1'b0;
  assign frame_data        = '0;
  assign inc_missing_words = '0;

endmodule
