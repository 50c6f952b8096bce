// Pass scheduler

module pass_sched #(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   rst_n,

  // Oldest held window
  input  logic                   win_ready,
  input  logic [8:0]             win_start,
  input  logic [47:0]            win_timestamp,
  input  logic                   win_ts_invalid,
  input  logic [7:0]             win_hits,
  input  logic [111:0]           win_amp,
  input  logic                   win_pileup,
  input  logic                   win_uncal,
  input  logic                   win_trace,
  input  logic [2:0]             win_trace_chan,
  output logic                   win_release,

  // Newer held window, reserved as soon as it is ready
  input  logic                   next_ready,
  input  logic [47:0]            next_timestamp,
  input  logic                   next_ts_invalid,
  input  logic [7:0]             next_hits,
  input  logic                   next_trace,
  output logic                   next_release,

  // Bank reads, edge 0
  output logic                   lane_rd_valid,
  output logic [8:0]             lane_rd_addr,

  // Settings
  input  logic [8:0]             gate_base,
  input  logic [8:0]             gate_flat,
  input  logic [2:0]             gate_log2,
  input  logic [9:0]             rt_min,
  input  logic [9:0]             rt_max,
  input  logic                   coef_set,

  // Coefficient loads
  output logic                   load_valid,
  output logic [7:0]             load_addr,
  input  logic [31:0]            load_data,

  // Lane fronts
  output logic [LANES-1:0]       lane_coef_valid,
  output logic [2:0]             lane_coef_index,
  output logic [31:0]            lane_coef_data,

  // Shapers (pass_start and pass_chan also go to the lane fronts)
  output logic [LANES-1:0]       pass_start,
  output logic [LANES-1:0][2:0]  pass_chan,
  output logic [8:0]             pass_base,
  output logic [8:0]             pass_flat,
  output logic [2:0]             pass_log2,
  output logic [9:0]             pass_rt_min,
  output logic [9:0]             pass_rt_max,
  output logic [LANES-1:0]       cfg_valid,
  output logic [8:0]             cfg_m,
  output logic [15:0]            cfg_k,
  output logic [15:0]            cfg_kb,
  output logic [9:0]             cfg_t0,
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][2:0]  res_chan,
  input  logic [LANES-1:0][23:0] res_energy,
  input  logic [LANES-1:0][9:0]  res_rise,
  input  logic [LANES-1:0]       res_oob,
  input  logic [LANES-1:0]       res_over,

  // Event builder
  output logic                   ev_req,
  output logic [3:0]             ev_nrec,
  output logic [47:0]            ev_timestamp,
  output logic                   ev_ts_invalid,
  input  logic                   ev_ack,
  input  logic                   ev_ok,
  output logic                   rec_valid,
  output logic [63:0]            rec_data,
  output logic                   rec_last,
  output logic                   trace_start,
  output logic [2:0]             trace_chan,
  output logic [8:0]             trace_addr,
  output logic [47:0]            trace_timestamp,
  output logic                   trace_ts_invalid,
  input  logic                   trace_done,

  // Pass length for LANE_CYCLES
  output logic                   pass_time_valid,
  output logic [11:0]            pass_time
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    IDLE,
    RESERVE,
    START,
    ISSUE,
    RESULT,
    RECORD,
    TRACE,
    RELEASE
  } state_t;

  state_t                 state_q;
  logic [7:0][2:0]        list_q;
  logic [3:0]             count_q;
  logic [3:0]             round_base_q;
  logic                   first_round_q;
  logic                   set_q;
  logic                   pileup_q;
  logic                   uncal_q;
  logic [LANES-1:0]       active_q;
  logic [LANES-1:0]       got_q;
  logic [LANE_BITS-1:0]   rec_lane_q;
  logic [1:0]             guard_q;

  logic [7:0][2:0]        list;
  logic [3:0]             count;
  logic                   accept_event;
  logic                   accept_trace;
  logic                   loads_idle;
  logic                   more_rounds;
  logic [LANES-1:0]       round_lanes;
  logic                   results_in;
  logic                   last_record;
  logic                   next_active;
  logic [3:0]             next_count;
  logic                   reserve_next;
  logic                   release_hold;

  // Channel list: the core channel, then the other hit channels in ascending order
  always_comb begin
    list  = '0;
    count = 4'd1;
    list[0] = 3'd6;
    for (int c = 0; c < 8; c++) begin
      if (c != 6 && win_hits[c]) begin
        list[count[2:0]] = 3'(c);
        count = count + 4'd1;
      end
    end
  end

  // Records of the newer window: the core channel and its other hit channels
  always_comb begin
    next_count = 4'd1;
    for (int c = 0; c < 8; c++) begin
      if (c != 6 && next_hits[c]) begin
        next_count = next_count + 4'd1;
      end
    end
  end

  assign accept_event = (state_q == IDLE) && win_ready && !win_trace;
  assign accept_trace = (state_q == IDLE) && win_ready && win_trace;
  assign more_rounds  = (round_base_q + 4'(LANES)) < count_q;

  // Lanes that have a channel in the round starting at list index round_base_q
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      round_lanes[l] = (round_base_q + 4'(l)) < count_q;
    end
  end

  assign results_in  = &(got_q | res_valid | ~active_q);
  assign last_record = !more_rounds
                       && ((4'(rec_lane_q) + 4'd1 + round_base_q) == count_q);

  // Coefficient loads: eight MAC words, then M and K, then T0 and KB, for each lane of a round
  logic                 load_busy_q;
  logic [3:0]           load_base_q;
  logic [LANE_BITS-1:0] load_lane_q;
  logic [3:0]           load_word_q;
  logic                 load_valid_q;
  logic [7:0]           load_addr_q;
  logic [3:0]           tag_valid_q;
  logic [3:0][LANE_BITS-1:0] tag_lane_q;
  logic [3:0][3:0]      tag_word_q;
  logic [24:0]          param_q;

  logic                 load_start;
  logic [3:0]           load_base_next;
  logic [2:0]           load_chan;
  logic                 load_lane_last;

  assign load_start     = accept_event || (state_q == START && loads_idle && more_rounds);
  assign load_base_next = accept_event ? 4'd0 : round_base_q + 4'(LANES);
  assign load_chan      = list_q[3'(load_base_q + 4'(load_lane_q))];
  assign load_lane_last = (32'(load_lane_q) == LANES - 1)
                          || ((load_base_q + 4'(load_lane_q) + 4'd1) >= count_q);
  assign loads_idle     = !load_busy_q && !(|tag_valid_q);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy_q  <= 1'b0;
      load_base_q  <= '0;
      load_lane_q  <= '0;
      load_word_q  <= '0;
      load_valid_q <= 1'b0;
      load_addr_q  <= '0;
      tag_valid_q  <= '0;
      tag_lane_q   <= '0;
      tag_word_q   <= '0;
    end else begin
      load_valid_q <= load_busy_q;
      tag_valid_q  <= {tag_valid_q[2:0], load_busy_q};
      tag_lane_q   <= {tag_lane_q[2:0], load_lane_q};
      tag_word_q   <= {tag_word_q[2:0], load_word_q};
      if (load_busy_q) begin
        if (load_word_q < 4'd8) begin
          load_addr_q <= {set_q, 1'b0, load_chan, load_word_q[2:0]};
        end else begin
          load_addr_q <= {set_q, 3'b100, load_chan, load_word_q[0]};
        end
        if (load_word_q == 4'd9) begin
          load_word_q <= '0;
          load_lane_q <= load_lane_q + 1'b1;
          if (load_lane_last) begin
            load_busy_q <= 1'b0;
          end
        end else begin
          load_word_q <= load_word_q + 4'd1;
        end
      end
      if (load_start) begin
        load_busy_q <= 1'b1;
        load_base_q <= load_base_next;
        load_lane_q <= '0;
        load_word_q <= '0;
      end
    end
  end

  assign load_valid = load_valid_q;
  assign load_addr  = load_addr_q;

  // Hand the returned words to the lane fronts and shapers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      param_q <= '0;
    end else if (tag_valid_q[3] && tag_word_q[3] == 4'd8) begin
      param_q <= {load_data[31:16], load_data[8:0]};
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_coef_valid[l] = tag_valid_q[3] && 32'(tag_lane_q[3]) == l && !tag_word_q[3][3];
      cfg_valid[l]       = tag_valid_q[3] && 32'(tag_lane_q[3]) == l && tag_word_q[3] == 4'd9;
    end
  end

  assign lane_coef_index = tag_word_q[3][2:0];
  assign lane_coef_data  = load_data;
  assign cfg_m           = param_q[8:0];
  assign cfg_k           = param_q[24:9];
  assign cfg_t0          = load_data[9:0];
  assign cfg_kb          = load_data[31:16];

  // Bank addresses: win_start + i mod 512, one word every four cycles
  logic [7:0] word_q;
  logic [1:0] phase_q;
  logic       rd_valid_q;
  logic [8:0] rd_addr_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q     <= '0;
      phase_q    <= '0;
      rd_valid_q <= 1'b0;
      rd_addr_q  <= '0;
    end else begin
      rd_valid_q <= (state_q == ISSUE) && (phase_q == 2'd0);
      if (state_q == ISSUE) begin
        phase_q <= phase_q + 2'd1;
        if (phase_q == 2'd0) begin
          rd_addr_q <= win_start + {1'b0, word_q};
          word_q    <= word_q + 8'd1;
        end
      end else begin
        phase_q <= '0;
        word_q  <= '0;
      end
    end
  end

  assign lane_rd_valid = rd_valid_q;
  assign lane_rd_addr  = rd_addr_q;

  // Pass length from the first bank address to the result
  logic        timing_q;
  logic [11:0] timer_q;
  logic        pass_time_valid_q;
  logic [11:0] pass_time_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_q          <= 1'b0;
      timer_q           <= '0;
      pass_time_valid_q <= 1'b0;
      pass_time_q       <= '0;
    end else begin
      pass_time_valid_q <= 1'b0;
      if (state_q == ISSUE && phase_q == 2'd0 && word_q == 8'd0) begin
        timing_q <= 1'b1;
        timer_q  <= '0;
      end else if (timing_q && timer_q != 12'hFFF) begin
        timer_q <= timer_q + 12'd1;
      end
      if (timing_q && state_q == RESULT && results_in) begin
        timing_q          <= 1'b0;
        pass_time_valid_q <= 1'b1;
        pass_time_q       <= timer_q;
      end
    end
  end

  assign pass_time_valid = pass_time_valid_q;
  assign pass_time       = pass_time_q;

  // Event sequence
  logic                  ev_req_q;
  logic                  trace_start_q;
  logic                  release_q;
  logic [LANES-1:0]      pass_start_q;
  logic [LANES-1:0][2:0] pass_chan_q;
  logic [8:0]            base_q;
  logic [8:0]            flat_q;
  logic [2:0]            log2_q;
  logic [9:0]            rt_min_q;
  logic [9:0]            rt_max_q;
  logic                  req_next_q;
  logic                  next_wait_q;
  logic                  next_resv_q;
  logic                  next_drop_q;
  logic [3:0]            next_count_q;
  logic                  release_due_q;

  // Reserve the newer window's space while the lanes run the older one, and drop it at once
  // when the space is not there. The older window's release waits for that answer, so that
  // the ring never sees the newer window's drop after it has become the oldest.
  assign reserve_next = next_ready && !next_trace && !next_resv_q && !next_wait_q && !next_drop_q
                        && (state_q == START || state_q == ISSUE || state_q == RESULT
                            || state_q == RECORD || state_q == TRACE);
  assign release_hold = next_wait_q || next_drop_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      list_q        <= '0;
      count_q       <= '0;
      round_base_q  <= '0;
      first_round_q <= 1'b0;
      set_q         <= 1'b0;
      pileup_q      <= 1'b0;
      uncal_q       <= 1'b0;
      active_q      <= '0;
      got_q         <= '0;
      rec_lane_q    <= '0;
      guard_q       <= '0;
      ev_req_q      <= 1'b0;
      trace_start_q <= 1'b0;
      release_q     <= 1'b0;
      pass_start_q  <= '0;
      pass_chan_q   <= '0;
      base_q        <= '0;
      flat_q        <= '0;
      log2_q        <= '0;
      rt_min_q      <= '0;
      rt_max_q      <= '0;
      req_next_q    <= 1'b0;
      next_wait_q   <= 1'b0;
      next_resv_q   <= 1'b0;
      next_drop_q   <= 1'b0;
      next_count_q  <= '0;
      release_due_q <= 1'b0;
    end else begin
      ev_req_q      <= 1'b0;
      trace_start_q <= 1'b0;
      release_q     <= 1'b0;
      next_drop_q   <= 1'b0;
      pass_start_q  <= '0;
      got_q         <= got_q | res_valid;

      if (reserve_next) begin
        ev_req_q     <= 1'b1;
        req_next_q   <= 1'b1;
        next_wait_q  <= 1'b1;
        next_count_q <= next_count;
      end

      if (next_wait_q && ev_ack) begin
        next_wait_q <= 1'b0;
        next_resv_q <= ev_ok;
        next_drop_q <= !ev_ok;
      end

      // Release the older window once the newer one's reservation is settled
      if (release_due_q && !release_hold) begin
        release_q     <= 1'b1;
        release_due_q <= 1'b0;
        guard_q       <= '0;
      end

      unique case (state_q)
        IDLE: begin
          if (accept_event) begin
            list_q        <= list;
            count_q       <= count;
            round_base_q  <= '0;
            first_round_q <= 1'b1;
            set_q         <= coef_set;
            req_next_q    <= 1'b0;
            if (next_resv_q) begin
              next_resv_q <= 1'b0;
              state_q     <= START;
            end else begin
              ev_req_q    <= 1'b1;
              state_q     <= RESERVE;
            end
          end else if (accept_trace) begin
            trace_start_q <= 1'b1;
            state_q       <= TRACE;
          end
        end

        // Dropped events release their window at once
        RESERVE: begin
          if (ev_ack) begin
            if (ev_ok) begin
              state_q <= START;
            end else begin
              release_q <= 1'b1;
              guard_q   <= '0;
              state_q   <= RELEASE;
            end
          end
        end

        // Swap in the round's coefficients and start its lanes together
        START: begin
          if (loads_idle) begin
            pass_start_q  <= round_lanes;
            active_q      <= round_lanes;
            got_q         <= '0;
            first_round_q <= 1'b0;
            base_q        <= gate_base;
            flat_q        <= gate_flat;
            log2_q        <= gate_log2;
            rt_min_q      <= rt_min;
            rt_max_q      <= rt_max;
            for (int l = 0; l < LANES; l++) begin
              if (round_lanes[l]) begin
                pass_chan_q[l] <= list_q[3'(round_base_q + 4'(l))];
              end
            end
            if (first_round_q) begin
              pileup_q <= win_pileup;
              uncal_q  <= win_uncal;
            end
            state_q <= ISSUE;
          end
        end

        ISSUE: begin
          if (phase_q == 2'd3 && word_q == 8'd0) begin
            state_q <= RESULT;
          end
        end

        RESULT: begin
          if (results_in) begin
            rec_lane_q <= '0;
            state_q    <= RECORD;
          end
        end

        // One record per cycle in lane order
        RECORD: begin
          rec_lane_q <= rec_lane_q + 1'b1;
          if (32'(rec_lane_q) == LANES - 1 || !next_active) begin
            if (more_rounds) begin
              round_base_q <= round_base_q + 4'(LANES);
              state_q      <= START;
            end else begin
              release_q     <= !release_hold && !reserve_next;
              release_due_q <= release_hold || reserve_next;
              guard_q       <= '0;
              state_q       <= RELEASE;
            end
          end
        end

        TRACE: begin
          if (trace_done) begin
            release_q     <= !release_hold && !reserve_next;
            release_due_q <= release_hold || reserve_next;
            guard_q       <= '0;
            state_q       <= RELEASE;
          end
        end

        // Give the front end time to present the next window
        RELEASE: begin
          if (release_due_q) begin
            guard_q <= '0;
          end else if (guard_q != 2'd3) begin
            guard_q <= guard_q + 2'd1;
          end else if (loads_idle) begin
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign win_release  = release_q;
  assign next_release = next_drop_q;
  assign pass_start  = pass_start_q;
  assign pass_chan   = pass_chan_q;
  assign pass_base   = base_q;
  assign pass_flat   = flat_q;
  assign pass_log2   = log2_q;
  assign pass_rt_min = rt_min_q;
  assign pass_rt_max = rt_max_q;

  assign ev_req        = ev_req_q;
  assign ev_nrec       = req_next_q ? next_count_q : count_q;
  assign ev_timestamp  = req_next_q ? next_timestamp : win_timestamp;
  assign ev_ts_invalid = req_next_q ? next_ts_invalid : win_ts_invalid;

  assign trace_start      = trace_start_q;
  assign trace_chan       = win_trace_chan;
  assign trace_addr       = win_start;
  assign trace_timestamp  = win_timestamp;
  assign trace_ts_invalid = win_ts_invalid;

  // Records: channel, flags, Ecorr, R and the coarse amplitude
  logic [2:0]  rec_chan;
  logic [13:0] rec_amp;
  logic [23:0] rec_energy;
  logic [9:0]  rec_rise;
  logic        rec_oob;
  logic        rec_over;

  // Select the record's lane, and whether the next lane is in the round. The index runs
  // one past the last lane as the round ends, so a loop over the lanes keeps every
  // read inside the arrays when LANES is 1.
  always_comb begin
    rec_chan    = '0;
    rec_energy  = '0;
    rec_rise    = '0;
    rec_oob     = 1'b0;
    rec_over    = 1'b0;
    next_active = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (32'(rec_lane_q) == lane) begin
        rec_chan   = res_chan[lane];
        rec_energy = res_energy[lane];
        rec_rise   = res_rise[lane];
        rec_oob    = res_oob[lane];
        rec_over   = res_over[lane];
      end
      if (32'(rec_lane_q) + 1 == lane) begin
        next_active = active_q[lane];
      end
    end
  end

  assign rec_amp   = win_amp[14*rec_chan +: 14];
  assign rec_valid = (state_q == RECORD);
  assign rec_last  = (state_q == RECORD) && last_record;
  assign rec_data  = {5'd0, rec_chan,
                      4'd0, uncal_q, pileup_q, rec_over, rec_oob,
                      rec_energy,
                      rec_rise, rec_amp};

endmodule
