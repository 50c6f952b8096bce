// Window bank

module window_bank (
  input  logic        core_clk,
  input  logic        rst_n,

  // Lane read, edge 0
  input  logic        lane_rd_valid,
  input  logic [8:0]  lane_rd_addr,

  // Capture write from the shared queue
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [27:0] wr_data,

  // Trace read
  input  logic        trace_rd_valid,
  input  logic [8:0]  trace_rd_addr,

  // Read-data register, edge 3
  output logic [31:0] rd_data
);

  assign rd_data = '0;

endmodule
