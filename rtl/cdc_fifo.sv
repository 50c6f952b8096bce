// Crossing FIFO

module cdc_fifo #(
  parameter int WIDTH      = 56,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_pop,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0]    storage_q [DEPTH];

  logic [PTR_BITS-1:0] wr_bin_q;
  logic [PTR_BITS-1:0] wr_gray_q;
  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_gray_q;

  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic [PTR_BITS-1:0] wr_bin_at_rd;

  logic                write_accept;
  logic                read_accept;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_bin_next;

  // Carry each Gray pointer bit across in two stages
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray_q[i]),
      .q     (rd_gray_at_wr[i])
    );

    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_q[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  // Write side
  assign wr_full = (wr_gray_q == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2],
                                  rd_gray_at_wr[PTR_BITS-3:0]});
  assign write_accept = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin_q + PTR_BITS'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (write_accept) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Write the entry; the read side sees it only after its pointer has crossed
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage_q[i] <= '0;
      end
    end else if (write_accept) begin
      storage_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read side
  always_comb begin
    wr_bin_at_rd[PTR_BITS-1] = wr_gray_at_rd[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      wr_bin_at_rd[i] = wr_bin_at_rd[i+1] ^ wr_gray_at_rd[i];
    end
  end

  assign rd_level = wr_bin_at_rd - rd_bin_q;
  assign rd_valid = (wr_gray_at_rd != rd_gray_q);
  assign rd_data = storage_q[rd_bin_q[DEPTH_LOG2-1:0]];
  assign read_accept = rd_pop && rd_valid;
  assign rd_bin_next = rd_bin_q + PTR_BITS'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (read_accept) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
