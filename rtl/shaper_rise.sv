// Rise-time measurement

module shaper_rise (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,

  // Live stream and gates, with the difference stage
  input  logic               strobe2,
  input  logic signed [15:0] y,
  input  logic               in_base,
  input  logic               in_flat,
  input  logic               flat_last,
  input  logic [2:0]         log2,

  // Delayed stream, two cycles later
  input  logic               strobe4,
  input  logic signed [15:0] yd,
  input  logic [9:0]         flat_stop,

  output logic [9:0]         rise
);

  logic signed [22:0] base_sum_q;
  logic signed [22:0] top_sum_q;
  logic               flat_done_q;
  logic               mean_valid_q;
  logic               scale_valid_q;
  logic signed [15:0] base_mean_q;
  logic signed [15:0] top_mean_q;
  logic signed [24:0] scaled_q;
  logic signed [16:0] t10_q;
  logic signed [16:0] t90_q;
  logic [9:0]         index_q;
  logic               found10_q;
  logic               found90_q;
  logic [8:0]         index10_q;
  logic [8:0]         index90_q;

  logic signed [22:0] base_shifted;
  logic signed [22:0] top_shifted;
  logic signed [16:0] span;
  logic               watch;
  logic [9:0]         distance;

  // Sums of y over the baseline and flat-top gates
  logic sum_clk;
  clock_gate u_gate_sum (.clk(core_clk), .enable(strobe2 || clear), .scan_en(scan_en),
                         .gated_clk(sum_clk));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_sum_q  <= '0;
      top_sum_q   <= '0;
    end else if (clear) begin
      base_sum_q  <= '0;
      top_sum_q   <= '0;
    end else begin
      if (in_base) begin
        base_sum_q <= base_sum_q + 23'(y);
      end
      if (in_flat) begin
        top_sum_q <= top_sum_q + 23'(y);
      end
    end
  end

  // Thresholds over three cycles after the flat-top gate closes:
  // t10 = B + floor(205 (T - B) / 2048), t90 = B + floor(1843 (T - B) / 2048) = T - ceil(205 (T - B) / 2048)
  assign base_shifted = base_sum_q >>> log2;
  assign top_shifted  = top_sum_q >>> log2;
  assign span         = 17'(top_mean_q) - 17'(base_mean_q);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flat_done_q   <= 1'b0;
      mean_valid_q  <= 1'b0;
      scale_valid_q <= 1'b0;
    end else begin
      flat_done_q   <= strobe2 && flat_last;
      mean_valid_q  <= flat_done_q;
      scale_valid_q <= mean_valid_q;
    end
  end

  logic threshold_clk;
  clock_gate u_gate_threshold (.clk(core_clk),
                               .enable(flat_done_q || mean_valid_q || scale_valid_q),
                               .scan_en(scan_en), .gated_clk(threshold_clk));

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_mean_q <= '0;
      top_mean_q  <= '0;
      scaled_q    <= '0;
      t10_q       <= '0;
      t90_q       <= '0;
    end else begin
      if (flat_done_q) begin
        base_mean_q <= base_shifted[15:0];
        top_mean_q  <= top_shifted[15:0];
      end
      if (mean_valid_q) begin
        scaled_q <= 25'(span) * 25'sd205;
      end
      if (scale_valid_q) begin
        t10_q <= 17'(base_mean_q) + 17'(scaled_q >>> 11);
        t90_q <= 17'(top_mean_q) - 17'((scaled_q + 25'sd2047) >>> 11);
      end
    end
  end

  // First delayed samples at or above t10 and t90 from sample FLAT + 2^G on
  assign watch = ({1'b0, index_q} >= {1'b0, flat_stop});

  logic watch_clk;
  clock_gate u_gate_watch (.clk(core_clk), .enable(strobe4 || clear), .scan_en(scan_en),
                           .gated_clk(watch_clk));

  always_ff @(posedge watch_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q   <= '0;
      found10_q <= 1'b0;
      found90_q <= 1'b0;
      index10_q <= '0;
      index90_q <= '0;
    end else if (clear) begin
      index_q   <= '0;
      found10_q <= 1'b0;
      found90_q <= 1'b0;
    end else begin
      index_q <= index_q + 10'd1;
      if (watch && !found10_q && 17'(yd) >= t10_q) begin
        found10_q <= 1'b1;
        index10_q <= index_q[8:0];
      end
      if (watch && !found90_q && 17'(yd) >= t90_q) begin
        found90_q <= 1'b1;
        index90_q <= index_q[8:0];
      end
    end
  end

  // R = j90 - j10 clamped to 0..1023, or 1023 when either was not found
  assign distance = {1'b0, index90_q} - {1'b0, index10_q};
  assign rise = !(found10_q && found90_q) ? 10'd1023
              : (index90_q < index10_q)  ? 10'd0
              : distance;

endmodule
