// Event builder

module event_builder (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ro_rst_n,
  input  logic [7:0]   cfg_chip_number,

  input  logic         ev_req,
  input  logic [3:0]   ev_nrec,
  input  logic [47:0]  ev_timestamp,
  input  logic         ev_ts_invalid,
  output logic         ev_ack,
  output logic         ev_ok,
  input  logic         rec_valid,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  input  logic         trace_start,
  input  logic [2:0]   trace_chan,
  input  logic [8:0]   trace_addr,
  input  logic [47:0]  trace_timestamp,
  input  logic         trace_ts_invalid,
  output logic         trace_done,
  output logic         trace_rd_req,
  output logic [2:0]   trace_rd_chan,
  output logic [8:0]   trace_rd_addr,
  input  logic         trace_rd_ack,
  input  logic         trace_rd_valid,
  input  logic [31:0]  trace_rd_data,

  output logic         inc_events,
  output logic         inc_dropped_events,

  output logic         ro_wr_valid,
  output logic [63:0]  ro_wr_data,
  input  logic         ro_wr_full
);

  localparam int ENTRIES = 18;
  localparam int TRACE_WORDS = 256;

  // Event FIFO entry: start-of-event mark above the 64-bit word
  logic [64:0]  entries [ENTRIES];
  logic [64:0]  entry_word;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;

  logic         ro_link_up;
  logic [4:0]   resv_ptr_q;
  logic [4:0]   rec_ptr_q;
  logic [4:0]   read_ptr_q;
  logic [4:0]   used_q;
  logic [4:0]   visible_q;
  logic [4:0]   event_len_q;

  logic         hdr_pend_q;
  logic [3:0]   hdr_nrec_q;
  logic [47:0]  hdr_timestamp_q;
  logic         hdr_ts_invalid_q;
  logic         ev_ack_q;
  logic         ev_ok_q;
  logic         inc_events_q;
  logic         inc_dropped_q;

  logic         hdr_try;
  logic         hdr_fits;
  logic         hdr_write;
  logic [5:0]   hdr_size;
  logic [5:0]   resv_sum;
  logic [4:0]   resv_next;
  logic [63:0]  hdr_word;

  logic [64:0]  head;
  logic         head_start;
  logic         pop;
  logic         pop_send;
  logic         pop_skip;
  logic         skip_q;

  logic         out_valid_q;
  logic [63:0]  out_data_q;
  logic         out_sent;
  logic         out_free;

  logic         trace_pend_q;
  logic         trace_run_q;
  logic         trace_abort_q;
  logic [2:0]   trace_chan_q;
  logic [8:0]   trace_base_q;
  logic [47:0]  trace_timestamp_q;
  logic         trace_ts_invalid_q;
  logic [8:0]   trace_count_q;
  logic         rd_req_q;
  logic         rd_wait_q;
  logic [31:0]  pair_hi_q;
  logic         pair_half_q;
  logic         pair_full_q;
  logic [31:0]  pair_lo_q;
  logic         trace_done_q;
  logic         trace_begin;
  logic         trace_move;
  logic         trace_end;

  // Readout link: low while the readout side is in reset
  always_ff @(posedge core_clk or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      ro_link_up <= 1'b0;
    end else begin
      ro_link_up <= 1'b1;
    end
  end

  function automatic logic [4:0] wrap_inc(input logic [4:0] value);
    return (value == 5'(ENTRIES - 1)) ? 5'd0 : value + 5'd1;
  endfunction

  // Reservation: one request is held until a cycle without a record write
  assign hdr_size  = {2'b00, hdr_nrec_q} + 6'd1;
  assign hdr_try   = hdr_pend_q && !rec_valid;
  assign hdr_fits  = ({1'b0, used_q} + hdr_size) <= 6'(ENTRIES);
  assign hdr_write = hdr_try && hdr_fits;
  assign resv_sum  = {1'b0, resv_ptr_q} + hdr_size;
  assign resv_next = (resv_sum >= 6'(ENTRIES)) ? 5'(resv_sum - 6'(ENTRIES)) : resv_sum[4:0];
  assign hdr_word  = {cfg_chip_number, 2'b00, hdr_ts_invalid_q, 1'b0, hdr_nrec_q, hdr_timestamp_q};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_pend_q       <= 1'b0;
      hdr_nrec_q       <= '0;
      hdr_timestamp_q  <= '0;
      hdr_ts_invalid_q <= 1'b0;
      ev_ack_q         <= 1'b0;
      ev_ok_q          <= 1'b0;
      inc_events_q     <= 1'b0;
      inc_dropped_q    <= 1'b0;
      resv_ptr_q       <= '0;
    end else begin
      ev_ack_q      <= hdr_try;
      ev_ok_q       <= hdr_write;
      inc_events_q  <= hdr_write;
      inc_dropped_q <= hdr_try && !hdr_fits;
      if (hdr_try) begin
        hdr_pend_q <= 1'b0;
      end
      if (ev_req) begin
        hdr_pend_q       <= 1'b1;
        hdr_nrec_q       <= ev_nrec;
        hdr_timestamp_q  <= ev_timestamp;
        hdr_ts_invalid_q <= ev_ts_invalid;
      end
      if (hdr_write) begin
        resv_ptr_q <= resv_next;
      end
    end
  end

  assign ev_ack             = ev_ack_q;
  assign ev_ok              = ev_ok_q;
  assign inc_events         = inc_events_q;
  assign inc_dropped_events = inc_dropped_q;

  // Write headers and records into the event FIFO. Each entry has its own
  // clock gate, which saves a hold multiplexer on each of its 65 flip-flops.
  assign entry_word = rec_valid ? {1'b0, rec_data} : {1'b1, hdr_word};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = (rec_valid && rec_ptr_q == 5'(i)) || (hdr_write && resv_ptr_q == 5'(i));

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [64:0] entry_q;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= entry_word;
      end
    end

    assign entries[i] = entry_q;
  end

  // Records fill the reservations in order; each event's header sits just
  // ahead of its first record, so the pointer skips it after the last one
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ptr_q   <= 5'd1;
      event_len_q <= 5'd1;
    end else if (rec_valid) begin
      if (rec_last) begin
        rec_ptr_q   <= wrap_inc(wrap_inc(rec_ptr_q));
        event_len_q <= 5'd1;
      end else begin
        rec_ptr_q   <= wrap_inc(rec_ptr_q);
        event_len_q <= event_len_q + 5'd1;
      end
    end
  end

  // Occupancy: used counts reservations, visible counts committed entries
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q    <= '0;
      visible_q <= '0;
    end else begin
      used_q    <= used_q + (hdr_write ? hdr_size[4:0] : 5'd0) - (pop ? 5'd1 : 5'd0);
      visible_q <= visible_q + ((rec_valid && rec_last) ? event_len_q + 5'd1 : 5'd0)
                 - (pop ? 5'd1 : 5'd0);
    end
  end

  // Read side of the event FIFO
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_ptr_q == 5'(i)) begin
        head = entries[i];
      end
    end
  end

  assign head_start = head[64];
  assign out_sent   = out_valid_q && !ro_wr_full && ro_link_up;
  assign out_free   = !out_valid_q || out_sent;
  assign pop_send   = (visible_q != 5'd0) && ro_link_up && !skip_q && !trace_run_q && out_free;
  assign pop_skip   = (visible_q != 5'd0) && skip_q && !head_start;
  assign pop        = pop_send || pop_skip;

  // After a readout reset, drop the rest of the event being sent
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_q <= 1'b0;
    end else if (!ro_link_up) begin
      skip_q <= 1'b1;
    end else if (visible_q == 5'd0 || head_start) begin
      skip_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
    end else if (pop) begin
      read_ptr_q <= wrap_inc(read_ptr_q);
    end
  end

  // Output register towards the readout crossing FIFO
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (!ro_link_up) begin
      out_valid_q <= 1'b0;
    end else if (pop_send) begin
      out_valid_q <= 1'b1;
      out_data_q  <= head[63:0];
    end else if (trace_begin) begin
      out_valid_q <= 1'b1;
      out_data_q  <= {cfg_chip_number, 2'b01, trace_ts_invalid_q, 2'b00, trace_chan_q,
                      trace_timestamp_q};
    end else if (trace_move) begin
      out_valid_q <= 1'b1;
      out_data_q  <= {pair_hi_q, pair_lo_q};
    end else if (out_sent) begin
      out_valid_q <= 1'b0;
    end
  end

  assign ro_wr_valid = out_valid_q && ro_link_up;
  assign ro_wr_data  = out_data_q;

  // Trace events wait for an empty event FIFO, then stream the window
  assign trace_begin = trace_pend_q && !trace_run_q && ro_link_up && !skip_q
                    && (used_q == 5'd0) && !hdr_pend_q && !out_valid_q;
  assign trace_move  = trace_run_q && !trace_abort_q && pair_full_q && out_free;
  assign trace_end   = trace_run_q && ((trace_move && trace_count_q == 9'(TRACE_WORDS))
                                       || (trace_abort_q && !rd_wait_q));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_pend_q       <= 1'b0;
      trace_run_q        <= 1'b0;
      trace_abort_q      <= 1'b0;
      trace_chan_q       <= '0;
      trace_base_q       <= '0;
      trace_timestamp_q  <= '0;
      trace_ts_invalid_q <= 1'b0;
      trace_done_q       <= 1'b0;
    end else begin
      trace_done_q <= 1'b0;
      if (trace_start) begin
        trace_pend_q       <= 1'b1;
        trace_chan_q       <= trace_chan;
        trace_base_q       <= trace_addr;
        trace_timestamp_q  <= trace_timestamp;
        trace_ts_invalid_q <= trace_ts_invalid;
      end else if (trace_pend_q && !trace_run_q && !ro_link_up) begin
        trace_pend_q <= 1'b0;
        trace_done_q <= 1'b1;
      end else if (trace_begin) begin
        trace_run_q <= 1'b1;
      end else if (trace_end) begin
        trace_pend_q  <= 1'b0;
        trace_run_q   <= 1'b0;
        trace_abort_q <= 1'b0;
        trace_done_q  <= 1'b1;
      end else if (trace_run_q && !ro_link_up) begin
        trace_abort_q <= 1'b1;
      end
    end
  end

  assign trace_done = trace_done_q;

  // Read the window one word at a time, two words to an entry
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_count_q <= '0;
      rd_req_q      <= 1'b0;
      rd_wait_q     <= 1'b0;
      pair_hi_q     <= '0;
      pair_lo_q     <= '0;
      pair_half_q   <= 1'b0;
      pair_full_q   <= 1'b0;
    end else begin
      if (trace_begin) begin
        trace_count_q <= '0;
        pair_half_q   <= 1'b0;
        pair_full_q   <= 1'b0;
      end

      // Issue the next word once the previous one is back and the pair has room
      if (trace_run_q && !trace_abort_q && !rd_wait_q && !pair_full_q
          && trace_count_q != 9'(TRACE_WORDS) && !trace_begin) begin
        rd_req_q  <= 1'b1;
        rd_wait_q <= 1'b1;
      end

      if (rd_req_q && trace_rd_ack) begin
        rd_req_q <= 1'b0;
      end

      if (rd_wait_q && trace_rd_valid) begin
        rd_wait_q     <= 1'b0;
        trace_count_q <= trace_count_q + 9'd1;
        if (pair_half_q) begin
          pair_lo_q   <= trace_rd_data;
          pair_full_q <= 1'b1;
        end else begin
          pair_hi_q <= trace_rd_data;
        end
        pair_half_q <= ~pair_half_q;
      end

      if (trace_move) begin
        pair_full_q <= 1'b0;
      end
    end
  end

  assign trace_rd_req  = rd_req_q;
  assign trace_rd_chan = trace_chan_q;
  assign trace_rd_addr = trace_base_q + trace_count_q[8:0];

endmodule
