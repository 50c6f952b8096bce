// Hit filter and triggers

module hit_detect #(
  // 37 core cycles at 7.5 ns give the board its 272 ns of trig_out
  parameter int TRIG_OUT_CYCLES = 37
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic [223:0] frame_data,

  // Settings
  input  logic         trig_local_en,
  input  logic         trig_ext_en,
  input  logic         trig_accepted_only,
  input  logic [13:0]  trig_thresh,
  input  logic [13:0]  hit_thresh,

  // Triggers of the latest frame
  input  logic         trig_in,
  output logic         trig_local,
  output logic         trig_local_odd,
  output logic         trig_ext,
  output logic         trig_out,
  input  logic         trig_accept,

  // Hits of an accepted trigger
  input  logic         hit_start,
  input  logic         hit_odd,
  output logic         hit_done,
  output logic [7:0]   hit_mask,
  output logic [111:0] hit_amp
);

  // Samples ahead of the newest frame that keep a hit bit
  localparam int LOOKBACK = 16;

  // Channel c, sample s (0 for 2j, 1 for 2j+1) of a frame
  function automatic logic [13:0] sample(input logic [223:0] frame, input int c, input int s);
    return frame[28*c + 14*s +: 14];
  endfunction

  // ---------------------------------------------------------------- filter

  logic         frame_clk;
  logic [223:0] older_q;
  logic [223:0] oldest_q;
  logic [223:0] diff;
  logic [223:0] diff_q;
  logic [15:0]  above;
  logic [8*LOOKBACK-1:0] lookback_q;

  // Clock the frame registers only when a frame arrives
  clock_gate u_frame_gate (
    .clk       (core_clk),
    .enable    (frame_valid),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // Form f[n] = x[n] - x[n-4] and keep it clamped at zero; thresholds are never negative,
  // so the clamped value compares the same and is the coarse amplitude
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 2; s++) begin
        logic [14:0] d;
        d = {1'b0, sample(frame_data, c, s)} - {1'b0, sample(oldest_q, c, s)};
        diff[28*c + 14*s +: 14] = d[14] ? 14'd0 : d[13:0];
      end
    end
  end

  // Compare the newest filter output with the hit threshold
  // Every sample is compared only while it is the newest, so a new HIT_THRESH applies to the
  // samples that arrive after it is written, and earlier results stand.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 2; s++) begin
        above[2*c + s] = sample(diff_q, c, s) > hit_thresh;
      end
    end
  end

  // Shift the compare results into the look-back bits as the next frame arrives, newest in bit 0
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q    <= '0;
      oldest_q   <= '0;
      diff_q     <= '0;
      lookback_q <= '0;
    end else begin
      older_q  <= frame_data;
      oldest_q <= older_q;
      diff_q   <= diff;
      for (int c = 0; c < 8; c++) begin
        lookback_q[LOOKBACK*c +: LOOKBACK] <= {lookback_q[LOOKBACK*c +: LOOKBACK-2],
                                               above[2*c], above[2*c + 1]};
      end
    end
  end

  // ---------------------------------------------------------------- triggers

  logic       diffed_q;
  logic       above_last_q;
  logic       above_even;
  logic       above_odd;
  logic       cross_even;
  logic       cross_odd;
  logic       ext_level;
  logic       ext_seen_q;
  logic       ext_pending_q;
  logic       ext_edge;
  logic [5:0] out_count_q;
  logic [5:0] out_count_next;
  logic       out_start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      diffed_q <= 1'b0;
    end else begin
      diffed_q <= frame_valid;
    end
  end

  // Find the core channel's threshold crossing in the newest frame
  assign above_even = sample(diff_q, 6, 0) > trig_thresh;
  assign above_odd  = sample(diff_q, 6, 1) > trig_thresh;
  assign cross_even = above_even && !above_last_q;
  assign cross_odd  = above_odd && !above_even;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last_q <= 1'b0;
    end else if (diffed_q) begin
      above_last_q <= above_odd;
    end
  end

  // Take the external edge at the newest sample of the next frame
  sync_2ff u_sync_trig (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (trig_in),
    .q     (ext_level)
  );

  assign ext_edge = ext_level && !ext_seen_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_seen_q    <= 1'b0;
      ext_pending_q <= 1'b0;
    end else begin
      ext_seen_q <= ext_level;
      if (diffed_q) begin
        ext_pending_q <= 1'b0;
      end else if (ext_edge) begin
        ext_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_local     <= 1'b0;
      trig_local_odd <= 1'b0;
      trig_ext       <= 1'b0;
    end else begin
      trig_local     <= diffed_q && trig_local_en && (cross_even || cross_odd);
      trig_local_odd <= !cross_even;
      trig_ext       <= diffed_q && trig_ext_en && (ext_pending_q || ext_edge);
    end
  end

  // Hold trig_out for TRIG_OUT_CYCLES cycles after every local trigger, or after every accepted one
  assign out_start      = trig_local && (!trig_accepted_only || trig_accept);
  assign out_count_next = out_start ? 6'(TRIG_OUT_CYCLES) : out_count_q - 6'(out_count_q != 6'd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count_q <= '0;
      trig_out    <= 1'b0;
    end else begin
      out_count_q <= out_count_next;
      trig_out    <= out_count_next != 6'd0;
    end
  end

  // ---------------------------------------------------------------- hits

  // For a trigger in frame j, hit_start comes three or four cycles after the frame arrives.
  // Frames arrive at least four cycles apart, so diff_q then still holds frame j and the
  // look-back bits hold frames j-8 to j-1. The amplitude starts at the trigger sample, so an
  // even trigger measures 32 frames (j to j+31) and an odd one starts and ends on half a frame.
  // Later frames are taken as steps in the cycle after they arrive, from diff_q.
  logic [7:0]       seen_q;
  logic [7:0][13:0] max_q;
  logic [4:0]       steps_q;
  logic             odd_q;
  logic             active_q;
  logic             last_step;
  logic [7:0]       start_seen;
  logic [7:0][13:0] start_max;
  logic [7:0]       step_seen;
  logic [7:0][13:0] step_max;

  function automatic logic [13:0] max2(input logic [13:0] a, input logic [13:0] b);
    return a > b ? a : b;
  endfunction

  assign last_step = steps_q == (odd_q ? 5'd31 : 5'd30);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic        odd_in;
      logic [13:0] odd_half;
      // Leave out sample t-17 of an odd trigger; both samples of frame j are in the interval
      start_seen[c] = (hit_odd ? |lookback_q[LOOKBACK*c +: LOOKBACK-1]
                               : |lookback_q[LOOKBACK*c +: LOOKBACK]) ||
                      above[2*c] || above[2*c + 1];
      start_max[c]  = hit_odd ? sample(diff_q, c, 1)
                              : max2(sample(diff_q, c, 0), sample(diff_q, c, 1));

      // End an odd trigger's interval on the even sample
      odd_in       = !(last_step && odd_q);
      odd_half     = odd_in ? sample(diff_q, c, 1) : 14'd0;
      step_seen[c] = seen_q[c] || above[2*c] || (odd_in && above[2*c + 1]);
      step_max[c]  = max2(max_q[c], max2(sample(diff_q, c, 0), odd_half));
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q   <= '0;
      max_q    <= '0;
      steps_q  <= '0;
      odd_q    <= 1'b0;
      active_q <= 1'b0;
      hit_done <= 1'b0;
    end else begin
      hit_done <= 1'b0;
      if (hit_start) begin
        seen_q   <= start_seen;
        max_q    <= start_max;
        steps_q  <= '0;
        odd_q    <= hit_odd;
        active_q <= 1'b1;
      end else if (active_q && diffed_q) begin
        seen_q  <= step_seen;
        max_q   <= step_max;
        steps_q <= steps_q + 5'd1;
        if (last_step) begin
          active_q <= 1'b0;
          hit_done <= 1'b1;
        end
      end
    end
  end

  // Channel 6 is always hit
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hit_mask[c]         = (c == 6) || seen_q[c];
      hit_amp[14*c +: 14] = max_q[c];
    end
  end

endmodule
