// Frame aligner

module frame_align (
  input  logic              core_clk,
  input  logic              rst_n,

  // Buses
  input  logic [3:0]        bus_up,
  input  logic [3:0]        word_valid,
  input  logic [3:0][55:0]  word_data,
  input  logic [3:0][3:0]   word_level,
  output logic [3:0]        word_pop,
  input  logic [3:0]        word_dropped,

  // Calibration state
  input  logic              cal_write,
  output logic [3:0]        bus_uncal,

  // Frame: channel c in bits 28c+27:28c, sample 2j in the low half
  output logic              frame_valid,
  output logic [223:0]      frame_data,

  output logic [2:0]        inc_missing_words
);

  // Leave at least this many cycles between frames. The ring and the hit filter finish a
  // frame's triggers within three cycles, and the write queue then holds at most one frame.
  localparam int FRAME_SPACING = 4;

  logic [3:0] joined_q;
  logic [3:0] joined;
  logic [3:0] waiting;
  logic [3:0] backlog;
  logic       all_have;
  logic       force_pop;
  logic       pop;
  logic [1:0] spacing_q;
  logic [2:0] missing;
  logic [2:0] dropped;
  logic [3:0] missing_sum;

  // Join a bus with its first word after reset. Waiting for a bus from the moment it
  // leaves reset would let the others' FIFOs fill, and it would then join about two
  // words ahead of them, beyond the reach of the sample offset.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      joined_q <= '0;
    end else begin
      joined_q <= bus_up & (joined_q | word_valid);
    end
  end

  assign joined = bus_up & (joined_q | word_valid);

  // Decide the pop
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      waiting[k] = joined[k] && !word_valid[k];
      backlog[k] = joined[k] && word_level[k] >= 4'd4;
    end
  end

  assign all_have  = |joined && waiting == 4'b0;
  assign force_pop = |backlog && |waiting;
  assign pop       = spacing_q == 2'd0 && (all_have || force_pop);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_pop[k] = pop && joined[k] && word_valid[k];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (pop) begin
      spacing_q <= 2'(FRAME_SPACING - 1);
    end else if (spacing_q != 2'd0) begin
      spacing_q <= spacing_q - 2'd1;
    end
  end

  // Register the frame; an absent bus gives zero samples
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_data  <= '0;
    end else begin
      frame_valid <= pop;
      if (pop) begin
        for (int k = 0; k < 4; k++) begin
          frame_data[56*k +: 56] <= word_pop[k] ? word_data[k] : 56'd0;
        end
      end
    end
  end

  // Count the words missing at this frame and those dropped at a full FIFO
  always_comb begin
    missing = '0;
    dropped = '0;
    for (int k = 0; k < 4; k++) begin
      missing = missing + 3'(pop && waiting[k]);
      dropped = dropped + 3'(word_dropped[k]);
    end
  end

  assign missing_sum = {1'b0, missing} + {1'b0, dropped};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_missing_words <= '0;
    end else begin
      inc_missing_words <= missing_sum[3] ? 3'd7 : missing_sum[2:0];
    end
  end

  // Mark a bus not calibrated from its capture reset until the next BUS_CAL write
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_uncal <= '1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!bus_up[k]) begin
          bus_uncal[k] <= 1'b1;
        end else if (cal_write) begin
          bus_uncal[k] <= 1'b0;
        end
      end
    end
  end

endmodule
