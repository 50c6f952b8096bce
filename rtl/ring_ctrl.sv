// Ring pointer, window holds and trigger acceptance

module ring_ctrl (
  input  logic              core_clk,
  input  logic              rst_events_n,
  input  logic              scan_en,

  // Frames
  input  logic              frame_valid,
  input  logic [223:0]      frame_data,
  input  logic [47:0]       frame_ts,
  input  logic              ts_invalid,
  input  logic [3:0]        bus_up,
  input  logic [3:0]        bus_uncal,

  // Settings
  input  logic [7:0]        pretrig,
  input  logic              trace_arm,
  input  logic [2:0]        trace_chan_cfg,

  // Triggers and hits
  input  logic              trig_local,
  input  logic              trig_local_odd,
  input  logic              trig_ext,
  output logic              hit_start,
  output logic              hit_odd,
  input  logic              hit_done,
  input  logic [7:0]        hit_mask,
  input  logic [111:0]      hit_amp,

  // Oldest held window
  output logic              win_ready,
  output logic [8:0]        win_start,
  output logic [47:0]       win_timestamp,
  output logic              win_ts_invalid,
  output logic [7:0]        win_hits,
  output logic [111:0]      win_amp,
  output logic              win_pileup,
  output logic              win_uncal,
  output logic              win_trace,
  output logic [2:0]        win_trace_chan,
  input  logic              win_release,

  // Lane and trace reads
  input  logic              lane_rd_valid,
  input  logic [8:0]        lane_rd_addr,
  output logic              bank_rd_valid,
  input  logic              trace_rd_req,
  input  logic [2:0]        trace_rd_chan,
  input  logic [8:0]        trace_rd_addr,
  output logic              trace_rd_ack,
  output logic              trace_rd_valid,
  output logic [31:0]       trace_rd_data,

  // Bank ports, common to the eight banks except the trace select
  output logic              bank_lane_valid,
  output logic [8:0]        bank_lane_addr,
  output logic              bank_wr_valid,
  output logic [8:0]        bank_wr_addr,
  output logic [223:0]      bank_wr_data,
  output logic [7:0]        bank_trace_valid,
  output logic [8:0]        bank_trace_addr,
  input  logic [255:0]      bank_rd_data,

  // Status and counters
  output logic [1:0]        windows_held,
  output logic              trace_busy,
  output logic              inc_pileup,
  output logic              inc_busy,
  output logic              inc_dropped_words
);

  assign hit_start         = 1'b0;
  assign hit_odd           = 1'b0;
  assign win_ready         = 1'b0;
  assign win_start         = '0;
  assign win_timestamp     = '0;
  assign win_ts_invalid    = 1'b0;
  assign win_hits          = '0;
  assign win_amp           = '0;
  assign win_pileup        = 1'b0;
  assign win_uncal         = 1'b0;
  assign win_trace         = 1'b0;
  assign win_trace_chan    = '0;
  assign bank_rd_valid     = 1'b0;
  assign trace_rd_ack      = 1'b0;
  assign trace_rd_valid    = 1'b0;
  assign trace_rd_data     = '0;
  assign bank_lane_valid   = 1'b0;
  assign bank_lane_addr    = '0;
  assign bank_wr_valid     = 1'b0;
  assign bank_wr_addr      = '0;
  assign bank_wr_data      = '0;
  assign bank_trace_valid  = '0;
  assign bank_trace_addr   = '0;
  assign windows_held      = '0;
  assign trace_busy        = 1'b0;
  assign inc_pileup        = 1'b0;
  assign inc_busy          = 1'b0;
  assign inc_dropped_words = 1'b0;

endmodule
