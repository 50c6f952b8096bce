// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the reset comes straight from the pin. A kit mux cell keeps the bypass
  // one gate that case analysis can hold; gates with a consensus term would let the pin
  // reach the registers in functional mode too.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
