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

  logic        enable_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [27:0] wdata_q;
  logic [31:0] sram_rdata;

  // Load the pin registers at edge 1: lane read, then capture write, then trace read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= '0;
      wdata_q  <= '0;
    end else begin
      enable_q <= lane_rd_valid || wr_valid || trace_rd_valid;
      write_q  <= !lane_rd_valid && wr_valid;
      wdata_q  <= wr_data;
      if (lane_rd_valid) begin
        addr_q <= lane_rd_addr;
      end else if (wr_valid) begin
        addr_q <= wr_addr;
      end else begin
        addr_q <= trace_rd_addr;
      end
    end
  end

  // Store each sample zero-extended to 16 bits
  sram_512x32 u_sram (
    .clk    (core_clk),
    .enable (enable_q),
    .write  (write_q),
    .addr   (addr_q),
    .wdata  ({2'b00, wdata_q[27:14], 2'b00, wdata_q[13:0]}),
    .rdata  (sram_rdata)
  );

  // Register the read data at the pins at edge 3
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_rdata;
    end
  end

endmodule
