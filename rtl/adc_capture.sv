// ADC bus capture

module adc_capture (
  input  logic        adc_clk,
  input  logic        rst_adc_n,
  input  logic [13:0] adc_d,

  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        soft_rst_capture,
  input  logic        cal_swap,
  input  logic [1:0]  cal_offset,

  // Core side of the crossing FIFO
  output logic        bus_up,
  output logic        word_valid,
  output logic [55:0] word_data,
  output logic [3:0]  word_level,
  input  logic        word_pop,
  output logic        word_dropped
);

  // ---------------------------------------------------------------- core side reset

  logic capture_up_q;
  logic capture_up_core;
  logic core_up_q;
  logic rst_fifo_core_n;

  // Mark the capture side as out of reset
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      capture_up_q <= 1'b0;
    end else begin
      capture_up_q <= 1'b1;
    end
  end

  sync_2ff u_sync_up (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (capture_up_q),
    .q     (capture_up_core)
  );

  // Hold the core side while the soft reset is set and until the capture side is seen up
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= capture_up_core && !soft_rst_capture;
    end
  end

  // Take the reset from the pin in test mode, so that no shifted pattern resets the FIFO
  assign rst_fifo_core_n = test_mode ? rst_core_n : core_up_q;
  assign bus_up          = rst_fifo_core_n;

  // ---------------------------------------------------------------- calibration controls

  logic       swap_toggle_q;
  logic       swap_toggle_adc;
  logic       swap_seen_q;
  logic       swap_request;
  logic [1:0] offset_sync;
  logic [1:0] offset_seen_q;
  logic [1:0] offset_q;

  // Turn the swap pulse into a toggle; it is cleared with the core side of the FIFO
  always_ff @(posedge core_clk or negedge rst_fifo_core_n) begin
    if (!rst_fifo_core_n) begin
      swap_toggle_q <= 1'b0;
    end else if (cal_swap) begin
      swap_toggle_q <= !swap_toggle_q;
    end
  end

  sync_2ff u_sync_swap (
    .clk   (adc_clk),
    .rst_n (rst_adc_n),
    .d     (swap_toggle_q),
    .q     (swap_toggle_adc)
  );

  // The offset is quasi-static; take a new value only once two edges agree, so that a
  // change of both bits never shows a mixed value
  for (genvar i = 0; i < 2; i++) begin : g_sync_offset
    sync_2ff u_sync_offset (
      .clk   (adc_clk),
      .rst_n (rst_adc_n),
      .d     (cal_offset[i]),
      .q     (offset_sync[i])
    );
  end

  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      swap_seen_q   <= 1'b0;
      offset_seen_q <= '0;
      offset_q      <= '0;
    end else begin
      swap_seen_q   <= swap_toggle_adc;
      offset_seen_q <= offset_sync;
      if (offset_sync == offset_seen_q) begin
        offset_q <= offset_seen_q;
      end
    end
  end

  assign swap_request = swap_toggle_adc != swap_seen_q;

  // ---------------------------------------------------------------- pad registers and split

  logic [13:0]     pad_q;
  logic            pad_valid_q;
  logic            swap_pending_q;
  logic            word_take;
  logic [6:1][13:0] history_q;
  logic [13:0]     delayed_word;
  logic [1:0]      slot_q;
  logic [2:0][13:0] pack_q;
  logic            pack_write;
  logic [55:0]     pack_data;
  logic            fifo_full;
  logic            dropped_toggle_q;

  // Register the bus on every edge
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      pad_q       <= '0;
      pad_valid_q <= 1'b0;
    end else begin
      pad_q       <= adc_d;
      pad_valid_q <= 1'b1;
    end
  end

  // Discard exactly one word per swap request
  assign word_take = pad_valid_q && !swap_pending_q;

  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      swap_pending_q <= 1'b0;
    end else if (swap_request) begin
      swap_pending_q <= 1'b1;
    end else if (pad_valid_q) begin
      swap_pending_q <= 1'b0;
    end
  end

  // Delay both channels by the offset: 2 words of the interleaved stream per sample
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      history_q <= '0;
    end else if (word_take) begin
      history_q <= {history_q[5:1], pad_q};
    end
  end

  always_comb begin
    case (offset_q)
      2'd0:    delayed_word = pad_q;
      2'd1:    delayed_word = history_q[2];
      2'd2:    delayed_word = history_q[4];
      default: delayed_word = history_q[6];
    endcase
  end

  // Pack A[2j], B[2j], A[2j+1], B[2j+1] and write every fourth word
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      slot_q <= '0;
      pack_q <= '0;
    end else if (word_take) begin
      slot_q <= slot_q + 2'd1;
      if (slot_q != 2'd3) begin
        pack_q[slot_q] <= delayed_word;
      end
    end
  end

  assign pack_write = word_take && slot_q == 2'd3;
  assign pack_data  = {delayed_word, pack_q[1], pack_q[2], pack_q[0]};

  // Count a word that finds the FIFO full; the toggle crosses to the core below
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      dropped_toggle_q <= 1'b0;
    end else if (pack_write && fifo_full) begin
      dropped_toggle_q <= !dropped_toggle_q;
    end
  end

  // ---------------------------------------------------------------- crossing

  cdc_fifo #(
    .WIDTH      (56),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (rst_adc_n),
    .wr_valid (pack_write),
    .wr_data  (pack_data),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (rst_fifo_core_n),
    .rd_valid (word_valid),
    .rd_data  (word_data),
    .rd_pop   (word_pop),
    .rd_level (word_level)
  );

  logic dropped_core;
  logic dropped_seen_q;

  sync_2ff u_sync_dropped (
    .clk   (core_clk),
    .rst_n (rst_fifo_core_n),
    .d     (dropped_toggle_q),
    .q     (dropped_core)
  );

  always_ff @(posedge core_clk or negedge rst_fifo_core_n) begin
    if (!rst_fifo_core_n) begin
      dropped_seen_q <= 1'b0;
    end else begin
      dropped_seen_q <= dropped_core;
    end
  end

  assign word_dropped = dropped_core != dropped_seen_q;

endmodule
