// Iwana-DPP2 chip top level: revision 1.1 with two lanes

module iwana_dpp2 #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        ro_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        adc0_clk,
  input  logic [13:0] adc0_d,

  input  logic        ts_sync,
  input  logic        trig_in,
  output logic        trig_out,
  input  logic        adc1_clk,
  input  logic [13:0] adc1_d,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        adc2_clk,
  input  logic [13:0] adc2_d,

  output logic [3:0]  ro_data,
  output logic        ro_valid,
  input  logic        ro_ready,
  input  logic        adc3_clk,
  input  logic [13:0] adc3_d
);

  // Pad-side nets
  logic        pad_core_clk;
  logic        pad_ro_clk;
  logic        pad_spi_sclk;
  logic [3:0]  pad_adc_clk;
  logic        rst_pin_n;
  logic        pad_scan_en;
  logic        pad_test_mode;
  logic        pad_ts_sync;
  logic        pad_trig_in;
  logic        pad_trig_out;
  logic        pad_spi_cs_n;
  logic        pad_spi_mosi;
  logic        pad_spi_miso;
  logic [3:0]  pad_ro_data;
  logic        pad_ro_valid;
  logic        pad_ro_ready;
  logic [13:0] pad_adc_d [4];

  // Clocks and resets
  logic        clk_core;
  logic        clk_ro;
  logic        clk_spi;
  logic [3:0]  adc_clk;
  logic        rst_core_n;
  logic        events_arst_n;
  logic        rst_events_n;
  logic [3:0]  adc_arst_n;
  logic [3:0]  rst_adc_n;
  logic        ro_arst_n;
  logic        rst_ro_n;
  logic        rst_ro_core_n;

  // Register file outputs
  logic [7:0]  cfg_chip_number;
  logic [3:0]  soft_rst_capture;
  logic        soft_rst_readout;
  logic        soft_rst_events;
  logic [7:0]  cal_offset;
  logic [3:0]  cal_swap;
  logic        cal_write;
  logic        trig_local_en;
  logic        trig_accepted_only;
  logic        trig_ext_en;
  logic [13:0] trig_thresh;
  logic [13:0] hit_thresh;
  logic [7:0]  pretrig;
  logic [8:0]  gate_base;
  logic [8:0]  gate_flat;
  logic [2:0]  gate_log2;
  logic [9:0]  rt_min;
  logic [9:0]  rt_max;
  logic        coef_set;
  logic        trace_arm;
  logic [2:0]  trace_chan_cfg;
  logic        coef_req;
  logic [7:0]  coef_addr;
  logic        coef_we;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;

  // Status and counter increments
  logic [3:0]  bus_uncal;
  logic        ts_invalid;
  logic [1:0]  windows_held;
  logic        trace_busy;
  logic        inc_pileup;
  logic        inc_busy;
  logic        inc_dropped_words;
  logic        inc_dropped_events;
  logic        inc_events;
  logic [2:0]  inc_missing_words;
  logic        pass_time_valid;
  logic [11:0] pass_time;

  // SPI accesses in the core clock
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Window descriptor and bank reads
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
  logic         win_release;
  logic         next_ready;
  logic [47:0]  next_timestamp;
  logic         next_ts_invalid;
  logic [7:0]   next_hits;
  logic         next_trace;
  logic         next_release;
  logic         lane_rd_valid;
  logic [8:0]   lane_rd_addr;
  logic         bank_rd_valid;
  logic [255:0] bank_rd_data;
  logic         trace_rd_req;
  logic [2:0]   trace_rd_chan;
  logic [8:0]   trace_rd_addr;
  logic         trace_rd_ack;
  logic         trace_rd_valid;
  logic [31:0]  trace_rd_data;

  // Events
  logic         ev_req;
  logic [3:0]   ev_nrec;
  logic [47:0]  ev_timestamp;
  logic         ev_ts_invalid;
  logic         ev_ack;
  logic         ev_ok;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;
  logic         trace_start;
  logic [2:0]   trace_chan;
  logic [8:0]   trace_addr;
  logic [47:0]  trace_timestamp;
  logic         trace_ts_invalid;
  logic         trace_done;

  // Readout crossing
  logic         ro_wr_valid;
  logic [63:0]  ro_wr_data;
  logic         ro_wr_full;
  logic         ro_rd_valid;
  logic [63:0]  ro_rd_data;
  logic         ro_rd_pop;
  logic [3:0]   ro_data_func;

  // Scan placeholders, stitched in the layout
  logic [3:0]       scan_chain_out;
  logic [LANES-1:0] shaper_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] shaper_scan_out;
  logic [2:0]       ro_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // Coefficient loads and lanes
  logic                   load_valid;
  logic [7:0]             load_addr;
  logic [31:0]            load_data;
  logic [LANES-1:0]       lane_coef_valid;
  logic [2:0]             lane_coef_index;
  logic [31:0]            lane_coef_data;
  logic [LANES-1:0]       pass_start;
  logic [LANES-1:0][2:0]  pass_chan;
  logic [8:0]             pass_base;
  logic [8:0]             pass_flat;
  logic [2:0]             pass_log2;
  logic [9:0]             pass_rt_min;
  logic [9:0]             pass_rt_max;
  logic [LANES-1:0]       cfg_valid;
  logic [8:0]             cfg_m;
  logic [15:0]            cfg_k;
  logic [15:0]            cfg_kb;
  logic [9:0]             cfg_t0;
  logic [LANES-1:0]       smp_valid;
  logic [LANES-1:0][15:0] smp_data;
  logic [LANES-1:0]       smp_over;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][2:0]  res_chan;
  logic [LANES-1:0][23:0] res_energy;
  logic [LANES-1:0][9:0]  res_rise;
  logic [LANES-1:0]       res_oob;
  logic [LANES-1:0]       res_over;

  // Front end
  logic [3:0]        bus_up;
  logic [3:0]        word_valid;
  logic [3:0][55:0]  word_data;
  logic [3:0][3:0]   word_level;
  logic [3:0]        word_pop;
  logic [3:0]        word_dropped;
  logic              frame_valid;
  logic [223:0]      frame_data;
  logic [47:0]       frame_ts;
  logic              trig_local;
  logic              trig_local_odd;
  logic              trig_ext;
  logic              trig_accept;
  logic              hit_start;
  logic              hit_odd;
  logic              hit_done;
  logic [7:0]        hit_mask;
  logic [111:0]      hit_amp;
  logic              bank_lane_valid;
  logic [8:0]        bank_lane_addr;
  logic              bank_wr_valid;
  logic [8:0]        bank_wr_addr;
  logic [223:0]      bank_wr_data;
  logic [7:0]        bank_trace_valid;
  logic [8:0]        bank_trace_addr;

  // Pads
  // West edge
  pad_in u_pad_west_core_clk (.pad (core_clk), .core (pad_core_clk));
  pad_in u_pad_west_ro_clk (.pad (ro_clk), .core (pad_ro_clk));
  pad_in u_pad_west_rst_n (.pad (rst_n), .core (rst_pin_n));
  pad_in u_pad_west_scan_en (.pad (scan_en), .core (pad_scan_en));
  pad_in u_pad_west_test_mode (.pad (test_mode), .core (pad_test_mode));
  pad_in u_pad_west_adc0_clk (.pad (adc0_clk), .core (pad_adc_clk[0]));
  pad_in u_pad_west_adc0_d_0 (.pad (adc0_d[0]), .core (pad_adc_d[0][0]));
  pad_in u_pad_west_adc0_d_1 (.pad (adc0_d[1]), .core (pad_adc_d[0][1]));
  pad_in u_pad_west_adc0_d_2 (.pad (adc0_d[2]), .core (pad_adc_d[0][2]));
  pad_in u_pad_west_adc0_d_3 (.pad (adc0_d[3]), .core (pad_adc_d[0][3]));
  pad_in u_pad_west_adc0_d_4 (.pad (adc0_d[4]), .core (pad_adc_d[0][4]));
  pad_in u_pad_west_adc0_d_5 (.pad (adc0_d[5]), .core (pad_adc_d[0][5]));
  pad_in u_pad_west_adc0_d_6 (.pad (adc0_d[6]), .core (pad_adc_d[0][6]));
  pad_in u_pad_west_adc0_d_7 (.pad (adc0_d[7]), .core (pad_adc_d[0][7]));
  pad_in u_pad_west_adc0_d_8 (.pad (adc0_d[8]), .core (pad_adc_d[0][8]));
  pad_in u_pad_west_adc0_d_9 (.pad (adc0_d[9]), .core (pad_adc_d[0][9]));
  pad_in u_pad_west_adc0_d_10 (.pad (adc0_d[10]), .core (pad_adc_d[0][10]));
  pad_in u_pad_west_adc0_d_11 (.pad (adc0_d[11]), .core (pad_adc_d[0][11]));
  pad_in u_pad_west_adc0_d_12 (.pad (adc0_d[12]), .core (pad_adc_d[0][12]));
  pad_in u_pad_west_adc0_d_13 (.pad (adc0_d[13]), .core (pad_adc_d[0][13]));

  // West supplies
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_0 ();

  // South edge
  pad_in u_pad_south_ts_sync (.pad (ts_sync), .core (pad_ts_sync));
  pad_in u_pad_south_trig_in (.pad (trig_in), .core (pad_trig_in));
  pad_out u_pad_south_trig_out (.core (pad_trig_out), .pad (trig_out));
  pad_in u_pad_south_adc1_clk (.pad (adc1_clk), .core (pad_adc_clk[1]));
  pad_in u_pad_south_adc1_d_0 (.pad (adc1_d[0]), .core (pad_adc_d[1][0]));
  pad_in u_pad_south_adc1_d_1 (.pad (adc1_d[1]), .core (pad_adc_d[1][1]));
  pad_in u_pad_south_adc1_d_2 (.pad (adc1_d[2]), .core (pad_adc_d[1][2]));
  pad_in u_pad_south_adc1_d_3 (.pad (adc1_d[3]), .core (pad_adc_d[1][3]));
  pad_in u_pad_south_adc1_d_4 (.pad (adc1_d[4]), .core (pad_adc_d[1][4]));
  pad_in u_pad_south_adc1_d_5 (.pad (adc1_d[5]), .core (pad_adc_d[1][5]));
  pad_in u_pad_south_adc1_d_6 (.pad (adc1_d[6]), .core (pad_adc_d[1][6]));
  pad_in u_pad_south_adc1_d_7 (.pad (adc1_d[7]), .core (pad_adc_d[1][7]));
  pad_in u_pad_south_adc1_d_8 (.pad (adc1_d[8]), .core (pad_adc_d[1][8]));
  pad_in u_pad_south_adc1_d_9 (.pad (adc1_d[9]), .core (pad_adc_d[1][9]));
  pad_in u_pad_south_adc1_d_10 (.pad (adc1_d[10]), .core (pad_adc_d[1][10]));
  pad_in u_pad_south_adc1_d_11 (.pad (adc1_d[11]), .core (pad_adc_d[1][11]));
  pad_in u_pad_south_adc1_d_12 (.pad (adc1_d[12]), .core (pad_adc_d[1][12]));
  pad_in u_pad_south_adc1_d_13 (.pad (adc1_d[13]), .core (pad_adc_d[1][13]));

  // South supplies
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_0 ();

  // East edge
  pad_in u_pad_east_spi_sclk (.pad (spi_sclk), .core (pad_spi_sclk));
  pad_in u_pad_east_spi_cs_n (.pad (spi_cs_n), .core (pad_spi_cs_n));
  pad_in u_pad_east_spi_mosi (.pad (spi_mosi), .core (pad_spi_mosi));
  pad_out u_pad_east_spi_miso (.core (pad_spi_miso), .pad (spi_miso));
  pad_in u_pad_east_adc2_clk (.pad (adc2_clk), .core (pad_adc_clk[2]));
  pad_in u_pad_east_adc2_d_0 (.pad (adc2_d[0]), .core (pad_adc_d[2][0]));
  pad_in u_pad_east_adc2_d_1 (.pad (adc2_d[1]), .core (pad_adc_d[2][1]));
  pad_in u_pad_east_adc2_d_2 (.pad (adc2_d[2]), .core (pad_adc_d[2][2]));
  pad_in u_pad_east_adc2_d_3 (.pad (adc2_d[3]), .core (pad_adc_d[2][3]));
  pad_in u_pad_east_adc2_d_4 (.pad (adc2_d[4]), .core (pad_adc_d[2][4]));
  pad_in u_pad_east_adc2_d_5 (.pad (adc2_d[5]), .core (pad_adc_d[2][5]));
  pad_in u_pad_east_adc2_d_6 (.pad (adc2_d[6]), .core (pad_adc_d[2][6]));
  pad_in u_pad_east_adc2_d_7 (.pad (adc2_d[7]), .core (pad_adc_d[2][7]));
  pad_in u_pad_east_adc2_d_8 (.pad (adc2_d[8]), .core (pad_adc_d[2][8]));
  pad_in u_pad_east_adc2_d_9 (.pad (adc2_d[9]), .core (pad_adc_d[2][9]));
  pad_in u_pad_east_adc2_d_10 (.pad (adc2_d[10]), .core (pad_adc_d[2][10]));
  pad_in u_pad_east_adc2_d_11 (.pad (adc2_d[11]), .core (pad_adc_d[2][11]));
  pad_in u_pad_east_adc2_d_12 (.pad (adc2_d[12]), .core (pad_adc_d[2][12]));
  pad_in u_pad_east_adc2_d_13 (.pad (adc2_d[13]), .core (pad_adc_d[2][13]));

  // East supplies
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_0 ();

  // North edge
  pad_out u_pad_north_ro_data_0 (.core (pad_ro_data[0]), .pad (ro_data[0]));
  pad_out u_pad_north_ro_data_1 (.core (pad_ro_data[1]), .pad (ro_data[1]));
  pad_out u_pad_north_ro_data_2 (.core (pad_ro_data[2]), .pad (ro_data[2]));
  pad_out u_pad_north_ro_data_3 (.core (pad_ro_data[3]), .pad (ro_data[3]));
  pad_out u_pad_north_ro_valid (.core (pad_ro_valid), .pad (ro_valid));
  pad_in u_pad_north_ro_ready (.pad (ro_ready), .core (pad_ro_ready));
  pad_in u_pad_north_adc3_clk (.pad (adc3_clk), .core (pad_adc_clk[3]));
  pad_in u_pad_north_adc3_d_0 (.pad (adc3_d[0]), .core (pad_adc_d[3][0]));
  pad_in u_pad_north_adc3_d_1 (.pad (adc3_d[1]), .core (pad_adc_d[3][1]));
  pad_in u_pad_north_adc3_d_2 (.pad (adc3_d[2]), .core (pad_adc_d[3][2]));
  pad_in u_pad_north_adc3_d_3 (.pad (adc3_d[3]), .core (pad_adc_d[3][3]));
  pad_in u_pad_north_adc3_d_4 (.pad (adc3_d[4]), .core (pad_adc_d[3][4]));
  pad_in u_pad_north_adc3_d_5 (.pad (adc3_d[5]), .core (pad_adc_d[3][5]));
  pad_in u_pad_north_adc3_d_6 (.pad (adc3_d[6]), .core (pad_adc_d[3][6]));
  pad_in u_pad_north_adc3_d_7 (.pad (adc3_d[7]), .core (pad_adc_d[3][7]));
  pad_in u_pad_north_adc3_d_8 (.pad (adc3_d[8]), .core (pad_adc_d[3][8]));
  pad_in u_pad_north_adc3_d_9 (.pad (adc3_d[9]), .core (pad_adc_d[3][9]));
  pad_in u_pad_north_adc3_d_10 (.pad (adc3_d[10]), .core (pad_adc_d[3][10]));
  pad_in u_pad_north_adc3_d_11 (.pad (adc3_d[11]), .core (pad_adc_d[3][11]));
  pad_in u_pad_north_adc3_d_12 (.pad (adc3_d[12]), .core (pad_adc_d[3][12]));
  pad_in u_pad_north_adc3_d_13 (.pad (adc3_d[13]), .core (pad_adc_d[3][13]));

  // North supplies
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss_0 ();

  // Take the core clock straight from its pad
  assign clk_core = pad_core_clk;

  // Test clock muxes put every other domain on core_clk in shift mode
  for (genvar k = 0; k < 4; k++) begin : g_adc_clock
    clock_mux u_clkmux_adc (
      .func_clk  (pad_adc_clk[k]),
      .test_clk  (clk_core),
      .test_mode (pad_test_mode),
      .clk       (adc_clk[k])
    );
  end

  clock_mux u_clkmux_ro (
    .func_clk  (pad_ro_clk),
    .test_clk  (clk_core),
    .test_mode (pad_test_mode),
    .clk       (clk_ro)
  );

  clock_mux u_clkmux_spi (
    .func_clk  (pad_spi_sclk),
    .test_clk  (clk_core),
    .test_mode (pad_test_mode),
    .clk       (clk_spi)
  );

  // Core reset
  reset_sync u_rst_core (
    .clk        (clk_core),
    .arst_n     (rst_pin_n),
    .test_mode  (pad_test_mode),
    .test_rst_n (rst_pin_n),
    .rst_n      (rst_core_n)
  );

  // Event-pipeline reset. The soft-reset bits are masked in test mode, so a
  // shifted pattern cannot reach the asynchronous inputs of the synchronizers.
  assign events_arst_n = rst_pin_n & (pad_test_mode | ~soft_rst_events);

  reset_sync u_rst_events (
    .clk        (clk_core),
    .arst_n     (events_arst_n),
    .test_mode  (pad_test_mode),
    .test_rst_n (rst_pin_n),
    .rst_n      (rst_events_n)
  );

  // Capture resets, one per ADC clock
  for (genvar k = 0; k < 4; k++) begin : g_adc_reset
    assign adc_arst_n[k] = rst_pin_n & (pad_test_mode | ~soft_rst_capture[k]);

    reset_sync u_rst_adc (
      .clk        (adc_clk[k]),
      .arst_n     (adc_arst_n[k]),
      .test_mode  (pad_test_mode),
      .test_rst_n (rst_pin_n),
      .rst_n      (rst_adc_n[k])
    );
  end

  // Readout reset on the readout clock
  assign ro_arst_n = rst_pin_n & (pad_test_mode | ~soft_rst_readout);

  reset_sync u_rst_ro (
    .clk        (clk_ro),
    .arst_n     (ro_arst_n),
    .test_mode  (pad_test_mode),
    .test_rst_n (rst_pin_n),
    .rst_n      (rst_ro_n)
  );

  // Hold the core side of the readout until the readout side is out of reset
  reset_sync u_rst_ro_core (
    .clk        (clk_core),
    .arst_n     (rst_ro_n),
    .test_mode  (pad_test_mode),
    .test_rst_n (rst_pin_n),
    .rst_n      (rst_ro_core_n)
  );

  // Capture units, each with its crossing FIFO into the core clock
  for (genvar k = 0; k < 4; k++) begin : g_bus
    adc_capture u_capture (
      .adc_clk          (adc_clk[k]),
      .rst_adc_n        (rst_adc_n[k]),
      .adc_d            (pad_adc_d[k]),
      .core_clk         (clk_core),
      .rst_core_n       (rst_core_n),
      .test_mode        (pad_test_mode),
      .soft_rst_capture (soft_rst_capture[k]),
      .cal_swap         (cal_swap[k]),
      .cal_offset       (cal_offset[2*k +: 2]),
      .bus_up           (bus_up[k]),
      .word_valid       (word_valid[k]),
      .word_data        (word_data[k]),
      .word_level       (word_level[k]),
      .word_pop         (word_pop[k]),
      .word_dropped     (word_dropped[k])
    );
  end

  // Frames, timestamp and triggers
  frame_align u_align (
    .core_clk          (clk_core),
    .rst_n             (rst_core_n),
    .bus_up            (bus_up),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_level        (word_level),
    .word_pop          (word_pop),
    .word_dropped      (word_dropped),
    .cal_write         (cal_write),
    .bus_uncal         (bus_uncal),
    .frame_valid       (frame_valid),
    .frame_data        (frame_data),
    .inc_missing_words (inc_missing_words)
  );

  timestamp u_timestamp (
    .core_clk    (clk_core),
    .rst_n       (rst_core_n),
    .ts_sync     (pad_ts_sync),
    .frame_valid (frame_valid),
    .bus3_up     (bus_up[3]),
    .frame_ts    (frame_ts),
    .ts_invalid  (ts_invalid)
  );

  hit_detect u_hits (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (pad_scan_en),
    .frame_valid    (frame_valid),
    .frame_data     (frame_data),
    .trig_local_en  (trig_local_en),
    .trig_ext_en    (trig_ext_en),
    .trig_accepted_only (trig_accepted_only),
    .trig_thresh    (trig_thresh),
    .hit_thresh     (hit_thresh),
    .trig_in        (pad_trig_in),
    .trig_local     (trig_local),
    .trig_local_odd (trig_local_odd),
    .trig_ext       (trig_ext),
    .trig_out       (pad_trig_out),
    .trig_accept    (trig_accept),
    .hit_start      (hit_start),
    .hit_odd        (hit_odd),
    .hit_done       (hit_done),
    .hit_mask       (hit_mask),
    .hit_amp        (hit_amp)
  );

  // Window ring, holds and bank port arbitration
  ring_ctrl u_ring (
    .core_clk          (clk_core),
    .rst_events_n      (rst_events_n),
    .scan_en           (pad_scan_en),
    .frame_valid       (frame_valid),
    .frame_data        (frame_data),
    .frame_ts          (frame_ts),
    .ts_invalid        (ts_invalid),
    .bus_up            (bus_up),
    .bus_uncal         (bus_uncal),
    .pretrig           (pretrig),
    .trace_arm         (trace_arm),
    .trace_chan_cfg    (trace_chan_cfg),
    .trig_local        (trig_local),
    .trig_local_odd    (trig_local_odd),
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
    .lane_rd_valid     (lane_rd_valid),
    .lane_rd_addr      (lane_rd_addr),
    .bank_rd_valid     (bank_rd_valid),
    .trace_rd_req      (trace_rd_req),
    .trace_rd_chan     (trace_rd_chan),
    .trace_rd_addr     (trace_rd_addr),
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
    .bank_rd_data      (bank_rd_data),
    .windows_held      (windows_held),
    .trace_busy        (trace_busy),
    .inc_pileup        (inc_pileup),
    .inc_busy          (inc_busy),
    .inc_dropped_words (inc_dropped_words)
  );

  // Window banks, one per channel; the layout finds them by name
  window_bank u_bank0 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*0 +: 28]),
    .trace_rd_valid (bank_trace_valid[0]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*0 +: 32])
  );

  window_bank u_bank1 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*1 +: 28]),
    .trace_rd_valid (bank_trace_valid[1]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*1 +: 32])
  );

  window_bank u_bank2 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*2 +: 28]),
    .trace_rd_valid (bank_trace_valid[2]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*2 +: 32])
  );

  window_bank u_bank3 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*3 +: 28]),
    .trace_rd_valid (bank_trace_valid[3]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*3 +: 32])
  );

  window_bank u_bank4 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*4 +: 28]),
    .trace_rd_valid (bank_trace_valid[4]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*4 +: 32])
  );

  window_bank u_bank5 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*5 +: 28]),
    .trace_rd_valid (bank_trace_valid[5]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*5 +: 32])
  );

  window_bank u_bank6 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*6 +: 28]),
    .trace_rd_valid (bank_trace_valid[6]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*6 +: 32])
  );

  window_bank u_bank7 (
    .core_clk       (clk_core),
    .rst_n          (rst_core_n),
    .lane_rd_valid  (bank_lane_valid),
    .lane_rd_addr   (bank_lane_addr),
    .wr_valid       (bank_wr_valid),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data[28*7 +: 28]),
    .trace_rd_valid (bank_trace_valid[7]),
    .trace_rd_addr  (bank_trace_addr),
    .rd_data        (bank_rd_data[32*7 +: 32])
  );

  // Scheduler and coefficient store
  pass_sched #(
    .LANES (LANES)
  ) u_sched (
    .core_clk         (clk_core),
    .rst_n            (rst_events_n),
    .win_ready        (win_ready),
    .win_start        (win_start),
    .win_timestamp    (win_timestamp),
    .win_ts_invalid   (win_ts_invalid),
    .win_hits         (win_hits),
    .win_amp          (win_amp),
    .win_pileup       (win_pileup),
    .win_uncal        (win_uncal),
    .win_trace        (win_trace),
    .win_trace_chan   (win_trace_chan),
    .win_release      (win_release),
    .next_ready       (next_ready),
    .next_timestamp   (next_timestamp),
    .next_ts_invalid  (next_ts_invalid),
    .next_hits        (next_hits),
    .next_trace       (next_trace),
    .next_release     (next_release),
    .lane_rd_valid    (lane_rd_valid),
    .lane_rd_addr     (lane_rd_addr),
    .gate_base        (gate_base),
    .gate_flat        (gate_flat),
    .gate_log2        (gate_log2),
    .rt_min           (rt_min),
    .rt_max           (rt_max),
    .coef_set         (coef_set),
    .load_valid       (load_valid),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .lane_coef_valid  (lane_coef_valid),
    .lane_coef_index  (lane_coef_index),
    .lane_coef_data   (lane_coef_data),
    .pass_start       (pass_start),
    .pass_chan        (pass_chan),
    .pass_base        (pass_base),
    .pass_flat        (pass_flat),
    .pass_log2        (pass_log2),
    .pass_rt_min      (pass_rt_min),
    .pass_rt_max      (pass_rt_max),
    .cfg_valid        (cfg_valid),
    .cfg_m            (cfg_m),
    .cfg_k            (cfg_k),
    .cfg_kb           (cfg_kb),
    .cfg_t0           (cfg_t0),
    .res_valid        (res_valid),
    .res_chan         (res_chan),
    .res_energy       (res_energy),
    .res_rise         (res_rise),
    .res_oob          (res_oob),
    .res_over         (res_over),
    .ev_req           (ev_req),
    .ev_nrec          (ev_nrec),
    .ev_timestamp     (ev_timestamp),
    .ev_ts_invalid    (ev_ts_invalid),
    .ev_ack           (ev_ack),
    .ev_ok            (ev_ok),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .trace_start      (trace_start),
    .trace_chan       (trace_chan),
    .trace_addr       (trace_addr),
    .trace_timestamp  (trace_timestamp),
    .trace_ts_invalid (trace_ts_invalid),
    .trace_done       (trace_done),
    .pass_time_valid  (pass_time_valid),
    .pass_time        (pass_time)
  );

  coef_store u_coef (
    .core_clk   (clk_core),
    .rst_n      (rst_core_n),
    .coef_req   (coef_req),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata),
    .load_valid (load_valid),
    .load_addr  (load_addr),
    .load_data  (load_data)
  );

  // Correction lanes, one lane front and one hardened shaper each
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign shaper_scan_in[i] = 1'b0;

    lane_front u_lane (
      .core_clk      (clk_core),
      .rst_n         (rst_events_n),
      .scan_en       (pad_scan_en),
      .bank_rd_valid (bank_rd_valid),
      .bank_rd_data  (bank_rd_data),
      .pass_start    (pass_start[i]),
      .pass_chan     (pass_chan[i]),
      .coef_valid    (lane_coef_valid[i]),
      .coef_index    (lane_coef_index),
      .coef_data     (lane_coef_data),
      .smp_valid     (smp_valid[i]),
      .smp_data      (smp_data[i]),
      .smp_over      (smp_over[i])
    );

    dpp_shaper u_shaper (
      .core_clk    (clk_core),
      .rst_n       (rst_events_n),
      .scan_en     (pad_scan_en),
      .test_mode   (pad_test_mode),
      .scan_in     (shaper_scan_in[i]),
      .scan_out    (shaper_scan_out[i]),
      .smp_valid   (smp_valid[i]),
      .smp_data    (smp_data[i]),
      .smp_over    (smp_over[i]),
      .pass_start  (pass_start[i]),
      .pass_chan   (pass_chan[i]),
      .pass_base   (pass_base),
      .pass_flat   (pass_flat),
      .pass_log2   (pass_log2),
      .pass_rt_min (pass_rt_min),
      .pass_rt_max (pass_rt_max),
      .cfg_valid   (cfg_valid[i]),
      .cfg_m       (cfg_m),
      .cfg_k       (cfg_k),
      .cfg_kb      (cfg_kb),
      .cfg_t0      (cfg_t0),
      .res_valid   (res_valid[i]),
      .res_chan    (res_chan[i]),
      .res_energy  (res_energy[i]),
      .res_rise    (res_rise[i]),
      .res_oob     (res_oob[i]),
      .res_over    (res_over[i])
    );
  end

  // SPI target and registers
  spi_target u_spi (
    .spi_clk    (clk_spi),
    .spi_cs_n   (pad_spi_cs_n),
    .spi_mosi   (pad_spi_mosi),
    .spi_miso   (pad_spi_miso),
    .rst_pin_n  (rst_pin_n),
    .test_mode  (pad_test_mode),
    .core_clk   (clk_core),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  reg_file u_regs (
    .core_clk           (clk_core),
    .rst_n              (rst_core_n),
    .rst_events_n       (rst_events_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_chip_number    (cfg_chip_number),
    .soft_rst_capture   (soft_rst_capture),
    .soft_rst_readout   (soft_rst_readout),
    .soft_rst_events    (soft_rst_events),
    .cal_offset         (cal_offset),
    .cal_swap           (cal_swap),
    .cal_write          (cal_write),
    .trig_local_en      (trig_local_en),
    .trig_ext_en        (trig_ext_en),
    .trig_accepted_only (trig_accepted_only),
    .trig_thresh        (trig_thresh),
    .hit_thresh         (hit_thresh),
    .pretrig            (pretrig),
    .gate_base          (gate_base),
    .gate_flat          (gate_flat),
    .gate_log2          (gate_log2),
    .rt_min             (rt_min),
    .rt_max             (rt_max),
    .coef_set           (coef_set),
    .trace_arm          (trace_arm),
    .trace_chan_cfg     (trace_chan_cfg),
    .coef_req           (coef_req),
    .coef_addr          (coef_addr),
    .coef_we            (coef_we),
    .coef_wdata         (coef_wdata),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata),
    .bus_uncal          (bus_uncal),
    .ts_invalid         (ts_invalid),
    .windows_held       (windows_held),
    .trace_busy         (trace_busy),
    .inc_pileup         (inc_pileup),
    .inc_busy           (inc_busy),
    .inc_dropped_words  (inc_dropped_words),
    .inc_dropped_events (inc_dropped_events),
    .inc_events         (inc_events),
    .inc_missing_words  (inc_missing_words),
    .pass_time_valid    (pass_time_valid),
    .pass_time          (pass_time)
  );

  // Event builder and readout
  event_builder u_events (
    .core_clk           (clk_core),
    .rst_n              (rst_events_n),
    .scan_en            (pad_scan_en),
    .ro_rst_n           (rst_ro_core_n),
    .cfg_chip_number    (cfg_chip_number),
    .ev_req             (ev_req),
    .ev_nrec            (ev_nrec),
    .ev_timestamp       (ev_timestamp),
    .ev_ts_invalid      (ev_ts_invalid),
    .ev_ack             (ev_ack),
    .ev_ok              (ev_ok),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .trace_start        (trace_start),
    .trace_chan         (trace_chan),
    .trace_addr         (trace_addr),
    .trace_timestamp    (trace_timestamp),
    .trace_ts_invalid   (trace_ts_invalid),
    .trace_done         (trace_done),
    .trace_rd_req       (trace_rd_req),
    .trace_rd_chan      (trace_rd_chan),
    .trace_rd_addr      (trace_rd_addr),
    .trace_rd_ack       (trace_rd_ack),
    .trace_rd_valid     (trace_rd_valid),
    .trace_rd_data      (trace_rd_data),
    .inc_events         (inc_events),
    .inc_dropped_events (inc_dropped_events),
    .ro_wr_valid        (ro_wr_valid),
    .ro_wr_data         (ro_wr_data),
    .ro_wr_full         (ro_wr_full)
  );

  cdc_fifo #(
    .WIDTH      (64),
    .DEPTH_LOG2 (2)
  ) u_ro_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_ro_core_n),
    .wr_valid (ro_wr_valid),
    .wr_data  (ro_wr_data),
    .wr_full  (ro_wr_full),
    .rd_clk   (clk_ro),
    .rd_rst_n (rst_ro_n),
    .rd_valid (ro_rd_valid),
    .rd_data  (ro_rd_data),
    .rd_pop   (ro_rd_pop),
    .rd_level (ro_rd_level)
  );

  readout_tx u_readout (
    .ro_clk     (clk_ro),
    .rst_n      (rst_ro_n),
    .fifo_valid (ro_rd_valid),
    .fifo_data  (ro_rd_data),
    .fifo_pop   (ro_rd_pop),
    .ro_data    (ro_data_func),
    .ro_valid   (pad_ro_valid),
    .ro_ready   (pad_ro_ready)
  );

  // Scan chain k leaves on ro_data[k] in test mode
  assign scan_chain_out = '0;

  for (genvar k = 0; k < 4; k++) begin : g_ro_data
    assign pad_ro_data[k] = pad_test_mode ? scan_chain_out[k] : ro_data_func[k];
  end

endmodule
