// Coefficient store

module coef_store (
  input  logic        core_clk,
  input  logic        rst_n,

  // Register-file access
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,

  // Scheduler loads, data three cycles after load_valid
  input  logic        load_valid,
  input  logic [7:0]  load_addr,
  output logic [31:0] load_data
);

  assign coef_ack   = 1'b0;
  assign coef_rdata = '0;
  assign load_data  = '0;

endmodule
