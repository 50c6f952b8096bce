// Hit filter and triggers

module hit_detect (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic [223:0] frame_data,

  // Settings
  input  logic         trig_local_en,
  input  logic         trig_ext_en,
  input  logic [13:0]  trig_thresh,
  input  logic [13:0]  hit_thresh,

  // Triggers of the latest frame
  input  logic         trig_in,
  output logic         trig_local,
  output logic         trig_local_odd,
  output logic         trig_ext,
  output logic         trig_out,

  // Hits of an accepted trigger
  input  logic         hit_start,
  input  logic         hit_odd,
  output logic         hit_done,
  output logic [7:0]   hit_mask,
  output logic [111:0] hit_amp
);

  assign trig_local     = 1'b0;
  assign trig_local_odd = 1'b0;
  assign trig_ext       = 1'b0;
  assign trig_out       = 1'b0;
  assign hit_done       = 1'b0;
  assign hit_mask       = '0;
  assign hit_amp        = '0;

endmodule
