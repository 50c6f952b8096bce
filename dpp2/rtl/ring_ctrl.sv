// Ring pointer, window holds and trigger acceptance

module ring_ctrl (
  input  logic              core_clk,
  input  logic              rst_events_n,
  input  logic              scan_en,

  // Frames
  input  logic              frame_valid,
  input  logic [223:0]      frame_data,
  input  logic [47:0]       frame_ts,
  input  logic              ts_invalid,
  input  logic [3:0]        bus_up,
  input  logic [3:0]        bus_uncal,

  // Settings
  input  logic [7:0]        pretrig,
  input  logic              trace_arm,
  input  logic [2:0]        trace_chan_cfg,

  // Triggers and hits
  input  logic              trig_local,
  input  logic              trig_local_odd,
  input  logic              trig_ext,
  output logic              hit_start,
  output logic              hit_odd,
  output logic              trig_accept,
  input  logic              hit_done,
  input  logic [7:0]        hit_mask,
  input  logic [111:0]      hit_amp,

  // Oldest held window
  output logic              win_ready,
  output logic [8:0]        win_start,
  output logic [47:0]       win_timestamp,
  output logic              win_ts_invalid,
  output logic [7:0]        win_hits,
  output logic [111:0]      win_amp,
  output logic              win_pileup,
  output logic              win_uncal,
  output logic              win_trace,
  output logic [2:0]        win_trace_chan,
  input  logic              win_release,

  // Newer held window
  output logic              next_ready,
  output logic [47:0]       next_timestamp,
  output logic              next_ts_invalid,
  output logic [7:0]        next_hits,
  output logic              next_trace,
  input  logic              next_release,

  // Lane and trace reads
  input  logic              lane_rd_valid,
  input  logic [8:0]        lane_rd_addr,
  output logic              bank_rd_valid,
  input  logic              trace_rd_req,
  input  logic [2:0]        trace_rd_chan,
  input  logic [8:0]        trace_rd_addr,
  output logic              trace_rd_ack,
  output logic              trace_rd_valid,
  output logic [31:0]       trace_rd_data,

  // Bank ports, common to the eight banks except the trace select
  output logic              bank_lane_valid,
  output logic [8:0]        bank_lane_addr,
  output logic              bank_wr_valid,
  output logic [8:0]        bank_wr_addr,
  output logic [223:0]      bank_wr_data,
  output logic [7:0]        bank_trace_valid,
  output logic [8:0]        bank_trace_addr,
  input  logic [255:0]      bank_rd_data,

  // Status and counters
  output logic [1:0]        windows_held,
  output logic              trace_busy,
  output logic              inc_pileup,
  output logic              inc_busy,
  output logic              inc_dropped_words
);

  localparam int QUEUE_DEPTH = 2;

  // ================================================================ held windows

  // Two slots used as a ring; head is the oldest window. A window lies in the arc of 256
  // words from its base: word i of the window is at base + ((start - base + i) mod 256).
  logic        head_q;
  logic [1:0]  held_q;
  logic [1:0]  slot_valid;
  logic        newest;
  logic        tail;

  logic [1:0][8:0]  base_q;
  logic [1:0][8:0]  start_q;
  logic [1:0][7:0]  remaining_q;
  logic [1:0]       odd_q;
  logic [1:0][8:0]  limit_q;
  logic [1:0][8:0]  age_q;
  logic [1:0]       ts_invalid_q;
  logic [1:0]       known_q;
  logic [1:0]       pileup_q;
  logic [1:0]       uncal_q;
  logic [1:0]       trace_q;
  logic [1:0][2:0]  trace_chan_q;
  logic [1:0][47:0] ts_q;
  logic [1:0][7:0]  hits_q;
  logic [1:0][111:0] amp_q;

  assign slot_valid[0] = (held_q != 2'd0 && !head_q) || held_q == 2'd2;
  assign slot_valid[1] = (held_q != 2'd0 &&  head_q) || held_q == 2'd2;
  assign newest        = held_q == 2'd2 ? !head_q : head_q;
  assign tail          = held_q == 2'd0 ? head_q : !head_q;

  // ================================================================ writer

  logic [8:0] write_ptr_q;
  logic       filling;
  logic       stalled;
  logic       confined;
  logic [8:0] arc_base;
  logic [8:0] write_ptr_step;
  logic [7:0] arc_offset;

  // Only the newest window can still be filling. While a window is held the writer stays
  // within one arc: the filling window's own, or the arc beside a complete window.
  assign filling  = held_q != 2'd0 && remaining_q[newest] != 8'd0;
  assign stalled  = held_q == 2'd2 && !filling;
  assign confined = held_q != 2'd0;
  assign arc_base = filling ? base_q[newest] : base_q[head_q] + 9'd256;

  assign arc_offset     = 8'(write_ptr_q + 9'd1 - arc_base);
  assign write_ptr_step = confined ? arc_base + {1'b0, arc_offset} : write_ptr_q + 9'd1;

  // ================================================================ write queue

  logic [QUEUE_DEPTH-1:0][8:0]   queue_addr;
  logic [QUEUE_DEPTH-1:0][223:0] queue_data;
  logic       queue_wr_q;
  logic       queue_rd_q;
  logic [1:0] queue_count_q;
  logic       queue_full;
  logic       push;
  logic       pop;

  assign queue_full = queue_count_q == 2'(QUEUE_DEPTH);
  assign push       = frame_valid && !stalled && !queue_full;
  assign pop        = bank_wr_valid && !lane_rd_valid;

  // Clock each entry only when it is written
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_clk;
    logic [8:0]   addr_q;
    logic [223:0] data_q;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push && queue_wr_q == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_events_n) begin
      if (!rst_events_n) begin
        addr_q <= '0;
        data_q <= '0;
      end else begin
        addr_q <= write_ptr_q;
        data_q <= frame_data;
      end
    end

    assign queue_addr[i] = addr_q;
    assign queue_data[i] = data_q;
  end

  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      queue_wr_q    <= '0;
      queue_rd_q    <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_wr_q <= !queue_wr_q;
      end
      if (pop) begin
        queue_rd_q <= !queue_rd_q;
      end
      queue_count_q <= queue_count_q + 2'(push) - 2'(pop);
    end
  end

  assign bank_wr_valid = queue_count_q != 2'd0;
  assign bank_wr_addr  = queue_addr[queue_rd_q];
  assign bank_wr_data  = queue_data[queue_rd_q];

  // ================================================================ reads

  logic [8:0] read_base;
  logic [7:0] lane_offset;
  logic [7:0] trace_offset;
  logic       trace_grant;
  logic [3:1] lane_stage_q;
  logic [3:1] trace_stage_q;
  logic [3:1][2:0] trace_chan_stage_q;

  // Map a window address into the arc the oldest window was written in
  assign read_base    = base_q[head_q];
  assign lane_offset  = 8'(lane_rd_addr - read_base);
  assign trace_offset = 8'(trace_rd_addr - read_base);

  assign bank_lane_valid = lane_rd_valid;
  assign bank_lane_addr  = read_base + {1'b0, lane_offset};

  // A trace read goes only while no lane read and no write is pending
  assign trace_grant     = trace_rd_req && !lane_rd_valid && queue_count_q == 2'd0;
  assign trace_rd_ack    = trace_grant;
  assign bank_trace_addr = read_base + {1'b0, trace_offset};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      bank_trace_valid[c] = trace_grant && trace_rd_chan == 3'(c);
    end
  end

  // Follow each read to its read-data register at edge 3
  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      lane_stage_q       <= '0;
      trace_stage_q      <= '0;
      trace_chan_stage_q <= '0;
    end else begin
      lane_stage_q       <= {lane_stage_q[2:1], lane_rd_valid};
      trace_stage_q      <= {trace_stage_q[2:1], trace_grant};
      trace_chan_stage_q <= {trace_chan_stage_q[2:1], trace_rd_chan};
    end
  end

  assign bank_rd_valid  = lane_stage_q[3];
  assign trace_rd_valid = trace_stage_q[3];
  assign trace_rd_data  = bank_rd_data[32*trace_chan_stage_q[3] +: 32];

  // ================================================================ frame state

  logic [8:0] frame_addr_q;
  logic       frame_written_q;
  logic [8:0] fresh_q;
  logic [8:0] uncal_age_q;
  logic [3:0] bus_up_q;
  logic       bus_rejoined;
  logic       any_uncal;

  assign any_uncal    = |bus_uncal;
  assign bus_rejoined = |(bus_up & ~bus_up_q);

  // ================================================================ triggers

  logic       second_q;
  logic       trig_now;
  logic       trig_p;
  logic [7:0] pretrig_used;

  logic       accepted_valid_q;
  logic [8:0] accepted_age_q;
  logic       accepted_odd_q;
  logic       any_valid_q;
  logic [8:0] any_age_q;
  logic       any_odd_q;

  logic       trace_armed_q;
  logic [2:0] trace_armed_chan_q;
  logic       trace_held;

  logic [10:0] since_accepted;
  logic [10:0] since_any;
  logic        is_pileup;
  logic        is_busy;
  logic        accept;
  logic [1:0]  contains;
  logic [8:0]  new_base;
  logic [8:0]  new_start;
  logic [7:0]  start_offset;

  // A local and an external trigger at one sample are one trigger; at two samples of one
  // frame they are taken one after the other, the even one first
  assign trig_now = trig_local || trig_ext || second_q;
  assign trig_p   = second_q ? 1'b1 : (trig_local ? trig_local_odd : 1'b1);

  assign pretrig_used = pretrig;
  assign trace_held   = (slot_valid[0] && trace_q[0]) || (slot_valid[1] && trace_q[1]);

  // Samples from earlier triggers, from the frame counts and the sample parities
  assign since_accepted = {1'b0, accepted_age_q, 1'b0} + 11'(trig_p) - 11'(accepted_odd_q);
  assign since_any      = {1'b0, any_age_q, 1'b0} + 11'(trig_p) - 11'(any_odd_q);

  // Apply the rules in order
  assign is_pileup = accepted_valid_q && since_accepted < 11'd512;
  assign is_busy   = !is_pileup &&
                     (trace_held || held_q == 2'd2 || !frame_written_q ||
                      (pretrig_used != 8'd0 && fresh_q <= {1'b0, pretrig_used}));
  assign accept    = trig_now && !is_pileup && !is_busy;

  assign trig_accept = accept;

  // Find the held windows that contain the trigger's sample; a window ends 511 - 2 PRETRIG
  // samples after the even sample of its trigger word
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [10:0] since;
      since       = {1'b0, age_q[i], 1'b0} + 11'(trig_p) - 11'(odd_q[i]);
      contains[i] = slot_valid[i] && since != 11'd0 && !since[10] &&
                    {1'b0, age_q[i], 1'b0} + 11'(trig_p) <= {2'b00, limit_q[i]};
    end
  end

  // Place the new window: straight before the trigger word, or rotated within the arc
  assign start_offset = 8'(frame_addr_q - {1'b0, pretrig_used} - arc_base);
  assign new_base     = confined ? arc_base : frame_addr_q - {1'b0, pretrig_used};
  assign new_start    = confined ? arc_base + {1'b0, start_offset} : new_base;

  // Start the hit interval from a register, one cycle after the acceptance. The next frame can
  // arrive in that cycle, and hit_detect takes its filter output only in the cycle after.
  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      hit_start <= 1'b0;
      hit_odd   <= 1'b0;
    end else begin
      hit_start <= accept;
      hit_odd   <= trig_p;
    end
  end

  // ================================================================ release

  logic release_pending_q;
  logic release_req;
  logic release_now;
  logic drop_pending_q;
  logic drop_req;
  logic drop_now;
  logic busy_cycle;
  logic hit_store;
  logic hit_slot;

  assign hit_slot    = newest;
  assign hit_store   = hit_done && held_q != 2'd0 && !known_q[newest];
  assign busy_cycle  = frame_valid || trig_now || hit_done;
  assign drop_req    = (next_release || drop_pending_q) && held_q == 2'd2;
  assign drop_now    = drop_req && !busy_cycle;
  assign release_req = (win_release || release_pending_q) && held_q != 2'd0;
  assign release_now = release_req && !busy_cycle && !drop_req;

  // A dropped newer window goes first, and the older one's release waits for it
  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      release_pending_q <= 1'b0;
      drop_pending_q    <= 1'b0;
    end else begin
      release_pending_q <= release_req && (busy_cycle || drop_req);
      drop_pending_q    <= drop_req && busy_cycle;
    end
  end

  // ================================================================ state update

  function automatic logic [8:0] saturating_step(input logic [8:0] value);
    return value == 9'h1FF ? value : value + 9'd1;
  endfunction

  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      write_ptr_q        <= '0;
      frame_addr_q       <= '0;
      frame_written_q    <= 1'b0;
      fresh_q            <= '0;
      uncal_age_q        <= '1;
      bus_up_q           <= '0;
      head_q             <= 1'b0;
      held_q             <= '0;
      base_q             <= '0;
      start_q            <= '0;
      remaining_q        <= '0;
      odd_q              <= '0;
      limit_q            <= '0;
      age_q              <= '0;
      ts_invalid_q       <= '0;
      known_q            <= '0;
      pileup_q           <= '0;
      uncal_q            <= '0;
      trace_q            <= '0;
      trace_chan_q       <= '0;
      second_q           <= 1'b0;
      accepted_valid_q   <= 1'b0;
      accepted_age_q     <= '0;
      accepted_odd_q     <= 1'b0;
      any_valid_q        <= 1'b0;
      any_age_q          <= '0;
      any_odd_q          <= 1'b0;
      trace_armed_q      <= 1'b0;
      trace_armed_chan_q <= '0;
      inc_pileup         <= 1'b0;
      inc_busy           <= 1'b0;
      inc_dropped_words  <= 1'b0;
    end else begin
      bus_up_q          <= bus_up;
      inc_pileup        <= trig_now && is_pileup;
      inc_busy          <= trig_now && is_busy;
      inc_dropped_words <= frame_valid && !push;

      // Write the frame, or drop it when no word is free
      if (frame_valid) begin
        frame_written_q <= push;
        if (push) begin
          frame_addr_q <= write_ptr_q;
          if (filling && remaining_q[newest] == 8'd1 && held_q == 2'd1) begin
            write_ptr_q <= base_q[newest] + 9'd256;
          end else begin
            write_ptr_q <= write_ptr_step;
          end
          if (filling) begin
            remaining_q[newest] <= remaining_q[newest] - 8'd1;
          end else begin
            fresh_q <= saturating_step(fresh_q);
          end
        end
        accepted_age_q <= saturating_step(accepted_age_q);
        any_age_q      <= saturating_step(any_age_q);
        for (int i = 0; i < 2; i++) begin
          age_q[i] <= saturating_step(age_q[i]);
        end
      end

      // Track how long ago any bus was not calibrated
      if (any_uncal) begin
        uncal_age_q <= '0;
      end else if (frame_valid) begin
        uncal_age_q <= saturating_step(uncal_age_q);
      end

      for (int i = 0; i < 2; i++) begin
        if (slot_valid[i] && any_uncal) begin
          uncal_q[i] <= 1'b1;
        end
      end

      // Arm a trace event
      if (trace_arm) begin
        trace_armed_q      <= 1'b1;
        trace_armed_chan_q <= trace_chan_cfg;
      end

      // Take a trigger
      second_q <= trig_local && !trig_local_odd && trig_ext && !second_q;
      if (trig_now) begin
        any_valid_q <= 1'b1;
        any_age_q   <= '0;
        any_odd_q   <= trig_p;
        if (!accept) begin
          for (int i = 0; i < 2; i++) begin
            if (contains[i]) begin
              pileup_q[i] <= 1'b1;
            end
          end
        end else begin
          held_q               <= held_q + 2'd1;
          base_q[tail]         <= new_base;
          start_q[tail]        <= new_start;
          remaining_q[tail]    <= 8'd255 - pretrig_used;
          odd_q[tail]          <= trig_p;
          limit_q[tail]        <= 9'd511 - {pretrig_used, 1'b0};
          age_q[tail]          <= '0;
          ts_invalid_q[tail]   <= ts_invalid;
          known_q[tail]        <= 1'b0;
          pileup_q[tail]       <= any_valid_q && since_any <= {2'b00, pretrig_used, 1'b0} + 11'(trig_p);
          uncal_q[tail]        <= any_uncal || uncal_age_q <= {1'b0, pretrig_used};
          trace_q[tail]        <= trace_armed_q;
          trace_chan_q[tail]   <= trace_armed_chan_q;
          accepted_valid_q     <= 1'b1;
          accepted_age_q       <= '0;
          accepted_odd_q       <= trig_p;
          fresh_q              <= '0;
          if (!trace_arm) begin
            trace_armed_q <= 1'b0;
          end
        end
      end

      // Count fresh words again after a bus rejoins
      if (bus_rejoined) begin
        fresh_q <= '0;
      end

      if (hit_store) begin
        known_q[hit_slot] <= 1'b1;
      end

      // Drop the newer window; the writer then stays in its arc, beside the older one
      if (drop_now) begin
        held_q  <= 2'd1;
        fresh_q <= '0;
      end

      // Release the oldest window; the writer moves beside the other one if it is complete
      if (release_now) begin
        head_q  <= !head_q;
        held_q  <= held_q - 2'd1;
        fresh_q <= '0;
        if (held_q == 2'd2 && remaining_q[!head_q] == 8'd0) begin
          write_ptr_q <= base_q[!head_q] + 9'd256;
        end
      end
    end
  end

  // Timestamp, hits and amplitudes are written once per window
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         ts_clk;
    logic         hits_clk;
    logic [47:0]  slot_ts_q;
    logic [7:0]   slot_hits_q;
    logic [111:0] slot_amp_q;

    clock_gate u_ts_gate (
      .clk       (core_clk),
      .enable    (accept && tail == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (ts_clk)
    );

    clock_gate u_hits_gate (
      .clk       (core_clk),
      .enable    (hit_store && hit_slot == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (hits_clk)
    );

    always_ff @(posedge ts_clk or negedge rst_events_n) begin
      if (!rst_events_n) begin
        slot_ts_q <= '0;
      end else begin
        slot_ts_q <= {frame_ts[47:1], frame_ts[0] | trig_p};
      end
    end

    always_ff @(posedge hits_clk or negedge rst_events_n) begin
      if (!rst_events_n) begin
        slot_hits_q <= '0;
        slot_amp_q  <= '0;
      end else begin
        slot_hits_q <= hit_mask;
        slot_amp_q  <= hit_amp;
      end
    end

    assign ts_q[i]   = slot_ts_q;
    assign hits_q[i] = slot_hits_q;
    assign amp_q[i]  = slot_amp_q;
  end

  // ================================================================ descriptor and status

  assign win_ready      = held_q != 2'd0 && remaining_q[head_q] == 8'd0 && known_q[head_q] &&
                          !release_pending_q;
  assign win_start      = start_q[head_q];
  assign win_timestamp  = ts_q[head_q];
  assign win_ts_invalid = ts_invalid_q[head_q];
  assign win_hits       = hits_q[head_q];
  assign win_amp        = amp_q[head_q];
  assign win_pileup     = pileup_q[head_q];
  assign win_uncal      = uncal_q[head_q];
  assign win_trace      = trace_q[head_q];
  assign win_trace_chan = trace_chan_q[head_q];

  assign next_ready      = held_q == 2'd2 && remaining_q[!head_q] == 8'd0 && known_q[!head_q] &&
                           !drop_pending_q;
  assign next_timestamp  = ts_q[!head_q];
  assign next_ts_invalid = ts_invalid_q[!head_q];
  assign next_hits       = hits_q[!head_q];
  assign next_trace      = trace_q[!head_q];

  assign windows_held = held_q;
  assign trace_busy   = trace_armed_q || trace_held;

endmodule
