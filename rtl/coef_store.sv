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

  logic        mem_enable_q;
  logic        mem_write_q;
  logic [7:0]  mem_addr_q;
  logic [31:0] mem_wdata_q;
  logic [31:0] mem_rdata;
  logic [31:0] rdata_q;

  logic        spi_busy_q;
  logic        spi_stage_q;
  logic        ack_q;
  logic        spi_take;

  // Serve a register-file access only in a cycle without a lane load
  assign spi_take = coef_req && !spi_busy_q && !ack_q && !load_valid;

  // Register the SRAM pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      mem_write_q  <= 1'b0;
      mem_addr_q   <= '0;
      mem_wdata_q  <= '0;
    end else begin
      mem_enable_q <= load_valid || spi_take;
      mem_write_q  <= !load_valid && spi_take && coef_we;
      if (load_valid) begin
        mem_addr_q <= load_addr;
      end else if (spi_take) begin
        mem_addr_q  <= coef_addr;
        mem_wdata_q <= coef_wdata;
      end
    end
  end

  sram_256x32 u_mem (
    .clk    (core_clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .addr   (mem_addr_q),
    .wdata  (mem_wdata_q),
    .rdata  (mem_rdata)
  );

  // Register the read data next to the macro
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= mem_rdata;
    end
  end

  assign load_data = rdata_q;

  // Acknowledge an access in the cycle its data is in the read register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy_q  <= 1'b0;
      spi_stage_q <= 1'b0;
      ack_q       <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      if (spi_take) begin
        spi_busy_q  <= 1'b1;
        spi_stage_q <= 1'b0;
      end else if (spi_busy_q) begin
        spi_stage_q <= 1'b1;
        if (spi_stage_q) begin
          spi_busy_q <= 1'b0;
          ack_q      <= 1'b1;
        end
      end
    end
  end

  assign coef_ack   = ack_q;
  assign coef_rdata = rdata_q;

endmodule
