// Lane front

module lane_front (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank read data, edge 3
  input  logic         bank_rd_valid,
  input  logic [255:0] bank_rd_data,

  // Pass start and coefficient shadow load
  input  logic         pass_start,
  input  logic [2:0]   pass_chan,
  input  logic         coef_valid,
  input  logic [2:0]   coef_index,
  input  logic [31:0]  coef_data,

  // Rebuilt samples to the shaper
  output logic         smp_valid,
  output logic [15:0]  smp_data,
  output logic         smp_over
);

  assign smp_valid = 1'b0;
  assign smp_data  = '0;
  assign smp_over  = 1'b0;

endmodule
