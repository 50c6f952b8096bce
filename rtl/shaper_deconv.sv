// Moving-window deconvolution

module shaper_deconv (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               busy,
  input  logic               clear,

  // Sample strobes, one cycle apart
  input  logic               strobe1,
  input  logic               strobe2,
  input  logic               strobe3,
  input  logic               strobe4,

  input  logic signed [15:0] y,
  input  logic signed [15:0] yd,
  input  logic [15:0]        k,

  // Multiplier and adder lent to the correction after the pass
  input  logic               alt_load_a,
  input  logic signed [24:0] alt_a,
  input  logic               alt_load_b,
  input  logic signed [13:0] alt_b,
  input  logic               alt_load_low,
  input  logic               alt_sum,
  input  logic signed [23:0] alt_addend,
  output logic signed [38:0] product,
  output logic signed [39:0] sum,

  output logic signed [15:0] yd_out,
  output logic signed [25:0] w
);

  logic signed [16:0] d_q;
  logic signed [15:0] yd_q;
  logic signed [25:0] acc_q;
  logic signed [24:0] mul_a_q;
  logic signed [13:0] mul_b_q;
  logic signed [38:0] product_q;
  logic signed [23:0] low_q;
  logic signed [25:0] w_q;

  logic signed [25:0] acc_next;
  logic signed [39:0] first;

  // A[n] = A[n-1] + d[n], closing in one cycle
  assign acc_next = acc_q + 26'(d_q);

  // Difference with the delayed sample
  logic diff_clk;
  clock_gate u_gate_diff (.clk(core_clk), .enable(strobe2 || clear), .scan_en(scan_en),
                          .gated_clk(diff_clk));

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_q  <= '0;
      yd_q <= '0;
    end else if (clear) begin
      d_q  <= '0;
      yd_q <= '0;
    end else begin
      d_q  <= 17'(y) - 17'(yd);
      yd_q <= yd;
    end
  end

  // Running sum
  logic acc_clk;
  clock_gate u_gate_acc (.clk(core_clk), .enable(strobe3 || clear), .scan_en(scan_en),
                         .gated_clk(acc_clk));

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else if (clear) begin
      acc_q <= '0;
    end else begin
      acc_q <= acc_next;
    end
  end

  // Multiplier inputs: K with the low and high 13-bit halves of A[n-1]
  logic mul_clk;
  clock_gate u_gate_mul (.clk(core_clk),
                         .enable(strobe1 || strobe2 || alt_load_a || alt_load_b),
                         .scan_en(scan_en), .gated_clk(mul_clk));

  always_ff @(posedge mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a_q <= '0;
      mul_b_q <= '0;
    end else begin
      if (alt_load_a) begin
        mul_a_q <= alt_a;
      end else if (strobe1) begin
        mul_a_q <= {9'd0, k};
      end
      if (alt_load_b) begin
        mul_b_q <= alt_b;
      end else if (strobe1) begin
        mul_b_q <= {1'b0, acc_next[12:0]};
      end else if (strobe2) begin
        mul_b_q <= {acc_q[25], acc_q[25:13]};
      end
    end
  end

  // Product register, then the low partial product scaled by 2^-13
  logic product_clk;
  clock_gate u_gate_product (.clk(core_clk), .enable(busy), .scan_en(scan_en),
                             .gated_clk(product_clk));

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= mul_a_q * 39'(mul_b_q);
    end
  end

  logic low_clk;
  clock_gate u_gate_low (.clk(core_clk), .enable(strobe3 || alt_load_low), .scan_en(scan_en),
                         .gated_clk(low_clk));

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
    end else begin
      low_q <= product_q[36:13];
    end
  end

  // Shared sum: 8 d[n] + K A_hi + (K A_lo >>> 13) for w, 128 E + partial products for the correction
  assign first = alt_sum ? {{9{alt_addend[23]}}, alt_addend, 7'd0}
                         : {{20{d_q[16]}}, d_q, 3'd0};
  assign sum   = first + 40'(product_q) + 40'(low_q);

  logic w_clk;
  clock_gate u_gate_w (.clk(core_clk), .enable(strobe4), .scan_en(scan_en),
                       .gated_clk(w_clk));

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_q <= '0;
    end else begin
      w_q <= sum[28:3];
    end
  end

  assign product = product_q;
  assign yd_out  = yd_q;
  assign w       = w_q;

endmodule
