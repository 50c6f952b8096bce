// Ring drop and release order

`timescale 1ns/1ps

module ring_drop_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam logic [7:0] PRETRIG = 8'd16;
  localparam int FRAME_CYCLES = 4;
  localparam int HIT_FRAMES = 31;

  // Accepted triggers are this many frames apart, which is past the 512-sample rule and long
  // enough for a window to fill and for its hits to be known
  localparam int TRIGGER_GAP = 300;

  typedef struct {
    int          number;
    logic [47:0] timestamp;
    logic [7:0]  hits;
    logic [8:0]  start;
    bit          start_known;
  } window_t;

  logic         core_clk = 1'b0;
  logic         rst_events_n = 1'b1;
  logic         frame_valid = 1'b0;
  logic [223:0] frame_data = '0;
  logic [47:0]  frame_ts = 48'h0000_0001_0000;
  logic         trig_ext = 1'b0;
  logic         hit_done = 1'b0;
  logic [7:0]   hit_mask = 8'h40;
  logic [111:0] hit_amp = '0;
  logic         win_release = 1'b0;
  logic         next_release = 1'b0;

  logic         hit_start;
  logic         hit_odd;
  logic         trig_accept;
  logic         win_ready;
  logic [8:0]   win_start;
  logic [47:0]  win_timestamp;
  logic         win_ts_invalid;
  logic [7:0]   win_hits;
  logic [111:0] win_amp;
  logic         win_pileup;
  logic         win_uncal;
  logic         win_trace;
  logic [2:0]   win_trace_chan;
  logic         next_ready;
  logic [47:0]  next_timestamp;
  logic         next_ts_invalid;
  logic [7:0]   next_hits;
  logic         next_trace;
  logic         bank_rd_valid;
  logic         trace_rd_ack;
  logic         trace_rd_valid;
  logic [31:0]  trace_rd_data;
  logic         bank_lane_valid;
  logic [8:0]   bank_lane_addr;
  logic         bank_wr_valid;
  logic [8:0]   bank_wr_addr;
  logic [223:0] bank_wr_data;
  logic [7:0]   bank_trace_valid;
  logic [8:0]   bank_trace_addr;
  logic [1:0]   windows_held;
  logic         trace_busy;
  logic         inc_pileup;
  logic         inc_busy;
  logic         inc_dropped_words;

  int  checks = 0;
  int  errors = 0;
  int  windows = 0;
  bit  accepted_now = 1'b0;

  ring_ctrl dut (
    .core_clk          (core_clk),
    .rst_events_n      (rst_events_n),
    .scan_en           (1'b0),
    .frame_valid       (frame_valid),
    .frame_data        (frame_data),
    .frame_ts          (frame_ts),
    .ts_invalid        (1'b0),
    .bus_up            (4'hF),
    .bus_uncal         (4'h0),
    .pretrig           (PRETRIG),
    .trace_arm         (1'b0),
    .trace_chan_cfg    (3'd0),
    .trig_local        (1'b0),
    .trig_local_odd    (1'b0),
    .trig_ext          (trig_ext),
    .hit_start         (hit_start),
    .hit_odd           (hit_odd),
    .trig_accept       (trig_accept),
    .hit_done          (hit_done),
    .hit_mask          (hit_mask),
    .hit_amp           (hit_amp),
    .win_ready         (win_ready),
    .win_start         (win_start),
    .win_timestamp     (win_timestamp),
    .win_ts_invalid    (win_ts_invalid),
    .win_hits          (win_hits),
    .win_amp           (win_amp),
    .win_pileup        (win_pileup),
    .win_uncal         (win_uncal),
    .win_trace         (win_trace),
    .win_trace_chan    (win_trace_chan),
    .win_release       (win_release),
    .next_ready        (next_ready),
    .next_timestamp    (next_timestamp),
    .next_ts_invalid   (next_ts_invalid),
    .next_hits         (next_hits),
    .next_trace        (next_trace),
    .next_release      (next_release),
    .lane_rd_valid     (1'b0),
    .lane_rd_addr      (9'd0),
    .bank_rd_valid     (bank_rd_valid),
    .trace_rd_req      (1'b0),
    .trace_rd_chan     (3'd0),
    .trace_rd_addr     (9'd0),
    .trace_rd_ack      (trace_rd_ack),
    .trace_rd_valid    (trace_rd_valid),
    .trace_rd_data     (trace_rd_data),
    .bank_lane_valid   (bank_lane_valid),
    .bank_lane_addr    (bank_lane_addr),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .bank_trace_valid  (bank_trace_valid),
    .bank_trace_addr   (bank_trace_addr),
    .bank_rd_data      (256'd0),
    .windows_held      (windows_held),
    .trace_busy        (trace_busy),
    .inc_pileup        (inc_pileup),
    .inc_busy          (inc_busy),
    .inc_dropped_words (inc_dropped_words)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Hit detector: the interval ends in the cycle after the HIT_FRAMES-th frame, and window n
  // gets hit mask 0x40 | n
  int hit_window = 0;
  int hit_frames_left = 0;

  always @(posedge core_clk) begin
    hit_done <= 1'b0;
    if (hit_start) begin
      hit_window      <= hit_window + 1;
      hit_frames_left <= HIT_FRAMES;
    end else if (hit_frames_left > 0 && frame_valid) begin
      hit_frames_left <= hit_frames_left - 1;
      if (hit_frames_left == 1) begin
        hit_done <= 1'b1;
        hit_mask <= 8'h40 | 8'(hit_window);
        hit_amp  <= {8{14'(100 * hit_window)}};
      end
    end
  end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ring_drop: FAIL %s", what);
    end
  endtask

  // Watch the held count and the ready flags at every edge
  logic [1:0] held_before = 2'd0;

  always @(posedge core_clk) begin
    if (rst_events_n) begin
      if (int'(windows_held) + 1 < int'(held_before) || windows_held == 2'd3)
        check(1'b0, $sformatf("windows_held stepped from %0d to %0d in one cycle", held_before, windows_held));
      if (win_ready && windows_held == 2'd0)
        check(1'b0, "win_ready high with no window held");
      if (next_ready && windows_held != 2'd2)
        check(1'b0, $sformatf("next_ready high with %0d windows held", windows_held));
      held_before <= windows_held;
    end
  end

  // Drive one core cycle; inputs change 1 ns after the edge, and trig_accept is taken before the next
  task automatic step(input bit frame = 1'b0, input bit trig = 1'b0, input bit drop = 1'b0,
                      input bit release_oldest = 1'b0);
    frame_valid  = frame;
    trig_ext     = trig;
    next_release = drop;
    win_release  = release_oldest;
    if (frame) begin
      frame_ts   = frame_ts + 48'd2;
      frame_data = {7{frame_ts[31:0]}};
    end
    #1;
    accepted_now = trig_accept;
    @(posedge core_clk);
    #1;
    frame_valid  = 1'b0;
    trig_ext     = 1'b0;
    next_release = 1'b0;
    win_release  = 1'b0;
  endtask

  task automatic frames(input int count);
    repeat (count) begin
      step(.frame(1'b1));
      repeat (FRAME_CYCLES - 1) step();
    end
  endtask

  // Trigger in the cycle after a frame, which must be accepted
  task automatic take_trigger(input string label, output window_t window);
    step(.frame(1'b1));
    window.timestamp   = {frame_ts[47:1], 1'b1};
    window.start_known = 1'b0;
    step(.trig(1'b1));
    check(accepted_now === 1'b1, $sformatf("%s: the trigger at timestamp 0x%0h was refused", label, window.timestamp));
    windows++;
    window.number = windows;
    window.hits   = 8'h40 | 8'(windows);
    repeat (FRAME_CYCLES - 2) step();
  endtask

  task automatic expect_held(input int count, input string label);
    check(windows_held == 2'(count), $sformatf("%s: %0d windows held, not %0d", label, windows_held, count));
  endtask

  task automatic expect_oldest(input window_t window, input string label);
    check(win_timestamp == window.timestamp,
          $sformatf("%s: the oldest window has timestamp 0x%0h, not window %0d's 0x%0h", label, win_timestamp,
                    window.number, window.timestamp));
    check(win_hits == window.hits,
          $sformatf("%s: the oldest window has hits 0x%02h, not window %0d's 0x%02h", label, win_hits, window.number,
                    window.hits));
    if (window.start_known)
      check(win_start == window.start,
            $sformatf("%s: the oldest window starts at word %0d, not window %0d's %0d", label, win_start,
                      window.number, window.start));
  endtask

  // Hold two windows, both complete with their hits known
  task automatic hold_two(input string label, output window_t older, output window_t newer);
    frames(TRIGGER_GAP);
    take_trigger(label, older);
    older.start       = win_start;
    older.start_known = 1'b1;
    expect_held(1, label);
    frames(TRIGGER_GAP);
    take_trigger(label, newer);
    expect_held(2, label);
    frames(TRIGGER_GAP);
    check(win_ready && next_ready, $sformatf("%s: win_ready %b and next_ready %b with two windows complete", label,
                                             win_ready, next_ready));
    expect_oldest(older, $sformatf("%s, two windows held", label));
    check(next_timestamp == newer.timestamp && next_hits == newer.hits,
          $sformatf("%s: the newer window has timestamp 0x%0h and hits 0x%02h, not 0x%0h and 0x%02h", label,
                    next_timestamp, next_hits, newer.timestamp, newer.hits));
    $display("ring_drop: %s: windows %0d (timestamp 0x%0h, word %0d) and %0d (timestamp 0x%0h) held and complete",
             label, older.number, older.timestamp, older.start, newer.number, newer.timestamp);
  endtask

  // Expect the drop and then the release: the oldest window stays until its own release
  task automatic expect_drop_then_release(input string label, input window_t older);
    expect_held(1, $sformatf("%s, after the drop", label));
    check(!next_ready, $sformatf("%s: next_ready high after the drop", label));
    expect_oldest(older, $sformatf("%s, after the drop", label));
    step();
    expect_held(0, $sformatf("%s, after the release", label));
    check(!win_ready, $sformatf("%s: win_ready high after the release", label));
  endtask

  // Print a case's outcome
  task automatic report(input string label, input int errors_before, input string outcome);
    if (errors == errors_before)
      $display("ring_drop: %s: %s", label, outcome);
    else
      $display("ring_drop: %s: %0d checks failed", label, errors - errors_before);
  endtask

  initial begin
    window_t older;
    window_t newer;
    string   label;
    int      errors_before;

    // Give the reset a falling edge, so that the registers on gated clocks are cleared too
    #1;
    rst_events_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    rst_events_n = 1'b1;
    $display("ring_drop: reset released, PRETRIG %0d, a frame every %0d cycles, triggers %0d frames apart", PRETRIG,
             FRAME_CYCLES, TRIGGER_GAP);

    // Drop alone, in a free cycle
    label = "drop alone";
    errors_before = errors;
    hold_two(label, older, newer);
    step(.frame(1'b1));
    step(.drop(1'b1));
    expect_held(1, $sformatf("%s, after the drop", label));
    check(win_ready && !next_ready, $sformatf("%s: win_ready %b and next_ready %b after the drop", label, win_ready,
                                              next_ready));
    expect_oldest(older, $sformatf("%s, after the drop", label));
    frames(2);
    expect_oldest(older, $sformatf("%s, two frames after the drop", label));
    step(.frame(1'b1));
    step(.release_oldest(1'b1));
    expect_held(0, $sformatf("%s, after the release", label));
    report(label, errors_before, $sformatf("2 -> 1 -> 0 windows, window %0d kept until its release", older.number));

    // Release alone, with two windows held
    label = "release alone";
    errors_before = errors;
    hold_two(label, older, newer);
    step(.frame(1'b1));
    step(.release_oldest(1'b1));
    expect_held(1, $sformatf("%s, after the release", label));
    check(win_ready && !next_ready, $sformatf("%s: win_ready %b and next_ready %b after the release", label,
                                              win_ready, next_ready));
    expect_oldest(newer, $sformatf("%s, after the release", label));
    frames(2);
    step(.frame(1'b1));
    step(.release_oldest(1'b1));
    expect_held(0, $sformatf("%s, after the second release", label));
    report(label, errors_before,
           $sformatf("2 -> 1 -> 0 windows, window %0d the oldest after the first release", newer.number));

    // Drop in a frame cycle, release in the next cycle while a refused trigger keeps it busy
    label = "release behind a pending drop";
    errors_before = errors;
    hold_two(label, older, newer);
    step(.frame(1'b1), .drop(1'b1));
    expect_held(2, $sformatf("%s, drop in a frame cycle", label));
    check(!next_ready, $sformatf("%s: next_ready high with the drop pending", label));
    step(.trig(1'b1), .release_oldest(1'b1));
    check(accepted_now === 1'b0, $sformatf("%s: a trigger with two windows held was accepted", label));
    check(inc_busy === 1'b1, $sformatf("%s: the trigger with two windows held was not counted busy", label));
    expect_held(2, $sformatf("%s, release in a trigger cycle", label));
    check(!win_ready, $sformatf("%s: win_ready high with the release pending", label));
    step();
    expect_drop_then_release(label, older);
    report(label, errors_before, $sformatf("2 -> 1 -> 0 windows, window %0d kept until its release", older.number));

    // Both requests in one frame cycle
    label = "drop and release in one frame cycle";
    errors_before = errors;
    hold_two(label, older, newer);
    step(.frame(1'b1), .drop(1'b1), .release_oldest(1'b1));
    expect_held(2, $sformatf("%s, requests in a frame cycle", label));
    step();
    expect_drop_then_release(label, older);
    report(label, errors_before, $sformatf("2 -> 1 -> 0 windows, window %0d kept until its release", older.number));

    // Both requests in one free cycle
    label = "drop and release in one free cycle";
    errors_before = errors;
    hold_two(label, older, newer);
    step(.frame(1'b1));
    step(.drop(1'b1), .release_oldest(1'b1));
    expect_drop_then_release(label, older);
    report(label, errors_before, $sformatf("2 -> 1 -> 0 windows, window %0d kept until its release", older.number));

    // The ring takes a new window afterwards
    label = "after the drops";
    errors_before = errors;
    frames(TRIGGER_GAP);
    take_trigger(label, older);
    expect_held(1, label);
    report(label, errors_before, $sformatf("window %0d accepted", older.number));

    if (errors != 0) begin
      $display("RING DROP FAIL: %0d of %0d checks failed", errors, checks);
      $fatal(1, "ring_drop: FAIL");
    end
    $display("RING DROP PASS: %0d checks, %0d windows", checks, windows);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("RING DROP FAIL: no end after 2 ms");
    $fatal(1, "ring_drop: FAIL");
  end

endmodule
