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

  logic        sync_level;
  logic        sync_seen_q;
  logic        clear_pending_q;
  logic [47:0] next_ts_q;
  logic [47:0] this_ts;

  sync_2ff u_sync_ts (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (ts_sync),
    .q     (sync_level)
  );

  // Hold a rising edge until the next frame takes it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_seen_q     <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      sync_seen_q <= sync_level;
      if (sync_level && !sync_seen_q) begin
        clear_pending_q <= 1'b1;
      end else if (frame_valid) begin
        clear_pending_q <= 1'b0;
      end
    end
  end

  // Count two samples per frame; frame_ts holds the count of the latest frame's sample 2j
  assign this_ts = clear_pending_q ? 48'd0 : next_ts_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ts_q <= '0;
      frame_ts  <= '0;
    end else if (frame_valid) begin
      frame_ts  <= this_ts;
      next_ts_q <= this_ts + 48'd2;
    end
  end

  // Mark the count invalid from an adc3 capture reset until a ts_sync clears it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_invalid <= 1'b1;
    end else if (!bus3_up) begin
      ts_invalid <= 1'b1;
    end else if (frame_valid && clear_pending_q) begin
      ts_invalid <= 1'b0;
    end
  end

endmodule
