// Sample timestamp

module timestamp (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ts_sync,
  input  logic        frame_valid,
  input  logic        bus3_up,
  output logic [47:0] frame_ts,
  output logic        ts_invalid
);

  assign frame_ts   = '0;
  assign ts_invalid = 1'b1;

endmodule
