// Register file

module reg_file (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rst_events_n,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic [7:0]   cfg_chip_number,
  output logic [3:0]   soft_rst_capture,
  output logic         soft_rst_readout,
  output logic         soft_rst_events,
  output logic [7:0]   cal_offset,
  output logic [3:0]   cal_swap,
  output logic         cal_write,
  output logic         trig_local_en,
  output logic         trig_ext_en,
  output logic         trig_accepted_only,
  output logic [13:0]  trig_thresh,
  output logic [13:0]  hit_thresh,
  output logic [7:0]   pretrig,
  output logic [8:0]   gate_base,
  output logic [8:0]   gate_flat,
  output logic [2:0]   gate_log2,
  output logic [9:0]   rt_min,
  output logic [9:0]   rt_max,
  output logic         coef_set,
  output logic         trace_arm,
  output logic [2:0]   trace_chan_cfg,

  output logic         coef_req,
  output logic [7:0]   coef_addr,
  output logic         coef_we,
  output logic [31:0]  coef_wdata,
  input  logic         coef_ack,
  input  logic [31:0]  coef_rdata,

  input  logic [3:0]   bus_uncal,
  input  logic         ts_invalid,
  input  logic [1:0]   windows_held,
  input  logic         trace_busy,
  input  logic         inc_pileup,
  input  logic         inc_busy,
  input  logic         inc_dropped_words,
  input  logic         inc_dropped_events,
  input  logic         inc_events,
  input  logic [2:0]   inc_missing_words,
  input  logic         pass_time_valid,
  input  logic [11:0]  pass_time
);

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CHIP_NUMBER    = 16'h0001;
  localparam logic [15:0] ADDR_SOFT_RESET     = 16'h0002;
  localparam logic [15:0] ADDR_BUS_CAL        = 16'h0003;
  localparam logic [15:0] ADDR_TRIG_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_TRIG_THRESH    = 16'h0005;
  localparam logic [15:0] ADDR_HIT_THRESH     = 16'h0006;
  localparam logic [15:0] ADDR_PRETRIG        = 16'h0007;
  localparam logic [15:0] ADDR_GATES          = 16'h0008;
  localparam logic [15:0] ADDR_RISE_BAND      = 16'h0009;
  localparam logic [15:0] ADDR_COEF_SET       = 16'h000A;
  localparam logic [15:0] ADDR_TRACE          = 16'h000B;
  localparam logic [15:0] ADDR_STATUS         = 16'h000C;
  localparam logic [15:0] ADDR_PILEUP         = 16'h0010;
  localparam logic [15:0] ADDR_BUSY           = 16'h0011;
  localparam logic [15:0] ADDR_DROPPED_WORDS  = 16'h0012;
  localparam logic [15:0] ADDR_DROPPED_EVENTS = 16'h0013;
  localparam logic [15:0] ADDR_EVENTS         = 16'h0014;
  localparam logic [15:0] ADDR_MISSING_WORDS  = 16'h0015;
  localparam logic [15:0] ADDR_LANE_CYCLES    = 16'h0016;

  localparam logic [31:0] ID_VALUE = 32'h1DA0_0201;

  localparam int COUNTERS = 5;

  logic         write_now;
  logic         coef_access;
  logic         trace_accept;

  logic [7:0]   chip_number_q;
  logic [5:0]   soft_reset_q;
  logic [7:0]   cal_offset_q;
  logic [3:0]   cal_swap_q;
  logic         cal_write_q;
  logic [2:0]   trig_ctrl_q;
  logic [13:0]  trig_thresh_q;
  logic [13:0]  hit_thresh_q;
  logic [7:0]   pretrig_q;
  logic [20:0]  gates_q;
  logic [19:0]  rise_band_q;
  logic         coef_set_q;
  logic         trace_arm_q;
  logic [2:0]   trace_chan_q;

  logic [15:0]  counter_q [COUNTERS];
  logic [COUNTERS-1:0] counter_inc;
  logic [COUNTERS-1:0] counter_clear_q;
  logic         missing_clear_q;
  logic         lane_cycles_clear_q;
  logic [15:0]  missing_words_q;
  logic [16:0]  missing_words_sum;
  logic [15:0]  lane_cycles_q;

  logic         reg_ack_q;
  logic [31:0]  reg_rdata_q;
  logic [31:0]  read_value;
  logic         coef_req_q;
  logic [7:0]   coef_addr_q;
  logic         coef_we_q;
  logic [31:0]  coef_wdata_q;

  assign write_now   = reg_req && reg_write;

  // Ignore TRACE writes while a trace is armed, held or in progress
  assign trace_accept = !trace_busy;
  assign coef_access = (reg_addr[15:8] == 8'h01);

  // Configuration registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_number_q <= '0;
      soft_reset_q  <= '0;
      cal_offset_q  <= '0;
      trig_ctrl_q   <= '0;
      trig_thresh_q <= 14'h0100;
      hit_thresh_q  <= 14'h0080;
      pretrig_q     <= 8'd64;
      gates_q       <= 21'h16_8020;
      rise_band_q   <= 20'hF_FC00;
      coef_set_q    <= 1'b0;
      trace_chan_q  <= '0;
    end else if (write_now) begin
      case (reg_addr)
        ADDR_CHIP_NUMBER: chip_number_q <= reg_wdata[7:0];
        ADDR_SOFT_RESET:  soft_reset_q  <= reg_wdata[5:0];
        ADDR_BUS_CAL: begin
          for (int k = 0; k < 4; k++) begin
            cal_offset_q[2*k +: 2] <= reg_wdata[4*k +: 2];
          end
        end
        ADDR_TRIG_CTRL:   trig_ctrl_q   <= reg_wdata[2:0];
        ADDR_TRIG_THRESH: trig_thresh_q <= reg_wdata[13:0];
        ADDR_HIT_THRESH:  hit_thresh_q  <= reg_wdata[13:0];
        ADDR_PRETRIG:     pretrig_q     <= reg_wdata[7:0];
        ADDR_GATES:       gates_q       <= reg_wdata[20:0];
        ADDR_RISE_BAND:   rise_band_q   <= reg_wdata[19:0];
        ADDR_COEF_SET:    coef_set_q    <= reg_wdata[0];
        ADDR_TRACE: begin
          if (trace_accept) begin
            trace_chan_q <= reg_wdata[3:1];
          end
        end
        default: ;
      endcase
    end
  end

  // Write pulses
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_swap_q  <= '0;
      cal_write_q <= 1'b0;
      trace_arm_q <= 1'b0;
    end else begin
      cal_write_q <= write_now && (reg_addr == ADDR_BUS_CAL);
      trace_arm_q <= write_now && (reg_addr == ADDR_TRACE) && trace_accept && reg_wdata[0];
      for (int k = 0; k < 4; k++) begin
        cal_swap_q[k] <= write_now && (reg_addr == ADDR_BUS_CAL) && reg_wdata[4*k+2];
      end
    end
  end

  // Event counters: pile-up, busy, dropped words, dropped events, events
  assign counter_inc = {inc_events, inc_dropped_events, inc_dropped_words, inc_busy, inc_pileup};

  // Register the clearing write, so the decode stays out of the increment path
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear_q     <= '0;
      missing_clear_q     <= 1'b0;
      lane_cycles_clear_q <= 1'b0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_clear_q[i] <= write_now && (reg_addr == ADDR_PILEUP + 16'(i));
      end
      missing_clear_q     <= write_now && (reg_addr == ADDR_MISSING_WORDS);
      lane_cycles_clear_q <= write_now && (reg_addr == ADDR_LANE_CYCLES);
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter

    always_ff @(posedge core_clk or negedge rst_events_n) begin
      if (!rst_events_n) begin
        counter_q[i] <= '0;
      end else if (counter_clear_q[i]) begin
        counter_q[i] <= '0;
      end else if (counter_inc[i] && counter_q[i] != 16'hFFFF) begin
        counter_q[i] <= counter_q[i] + 16'd1;
      end
    end
  end

  // Missing words add up to seven at once and stop at full scale
  assign missing_words_sum = {1'b0, missing_words_q} + {14'd0, inc_missing_words};

  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      missing_words_q <= '0;
    end else if (missing_clear_q) begin
      missing_words_q <= '0;
    end else if (missing_words_sum[16]) begin
      missing_words_q <= 16'hFFFF;
    end else begin
      missing_words_q <= missing_words_sum[15:0];
    end
  end

  // Keep the longest pass
  always_ff @(posedge core_clk or negedge rst_events_n) begin
    if (!rst_events_n) begin
      lane_cycles_q <= '0;
    end else if (lane_cycles_clear_q) begin
      lane_cycles_q <= '0;
    end else if (pass_time_valid && {4'd0, pass_time} > lane_cycles_q) begin
      lane_cycles_q <= {4'd0, pass_time};
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CHIP_NUMBER:    read_value[7:0] = chip_number_q;
      ADDR_SOFT_RESET:     read_value[5:0] = soft_reset_q;
      ADDR_BUS_CAL: begin
        for (int k = 0; k < 4; k++) begin
          read_value[4*k +: 2] = cal_offset_q[2*k +: 2];
        end
      end
      ADDR_TRIG_CTRL:      read_value[2:0] = trig_ctrl_q;
      ADDR_TRIG_THRESH:    read_value[13:0] = trig_thresh_q;
      ADDR_HIT_THRESH:     read_value[13:0] = hit_thresh_q;
      ADDR_PRETRIG:        read_value[7:0] = pretrig_q;
      ADDR_GATES:          read_value[20:0] = gates_q;
      ADDR_RISE_BAND:      read_value[19:0] = rise_band_q;
      ADDR_COEF_SET:       read_value[0] = coef_set_q;
      ADDR_TRACE:          read_value[3:0] = {trace_chan_q, trace_busy};
      ADDR_STATUS:         read_value[6:0] = {windows_held, ts_invalid, bus_uncal};
      ADDR_PILEUP:         read_value[15:0] = counter_q[0];
      ADDR_BUSY:           read_value[15:0] = counter_q[1];
      ADDR_DROPPED_WORDS:  read_value[15:0] = counter_q[2];
      ADDR_DROPPED_EVENTS: read_value[15:0] = counter_q[3];
      ADDR_EVENTS:         read_value[15:0] = counter_q[4];
      ADDR_MISSING_WORDS:  read_value[15:0] = missing_words_q;
      ADDR_LANE_CYCLES:    read_value[15:0] = lane_cycles_q;
      default: ;
    endcase
  end

  // Answer register accesses next cycle and coefficient accesses on coef_ack
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_q    <= 1'b0;
      reg_rdata_q  <= '0;
      coef_req_q   <= 1'b0;
      coef_addr_q  <= '0;
      coef_we_q    <= 1'b0;
      coef_wdata_q <= '0;
    end else begin
      reg_ack_q <= 1'b0;
      if (reg_req && coef_access) begin
        coef_req_q   <= 1'b1;
        coef_addr_q  <= reg_addr[7:0];
        coef_we_q    <= reg_write;
        coef_wdata_q <= reg_wdata;
      end else if (reg_req) begin
        reg_ack_q   <= 1'b1;
        reg_rdata_q <= read_value;
      end
      if (coef_req_q && coef_ack) begin
        coef_req_q  <= 1'b0;
        reg_ack_q   <= 1'b1;
        reg_rdata_q <= coef_rdata;
      end
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  assign coef_req   = coef_req_q;
  assign coef_addr  = coef_addr_q;
  assign coef_we    = coef_we_q;
  assign coef_wdata = coef_wdata_q;

  // Configuration outputs
  assign cfg_chip_number  = chip_number_q;
  assign soft_rst_capture = soft_reset_q[3:0];
  assign soft_rst_readout = soft_reset_q[4];
  assign soft_rst_events  = soft_reset_q[5];
  assign cal_offset       = cal_offset_q;
  assign cal_swap         = cal_swap_q;
  assign cal_write        = cal_write_q;
  assign trig_local_en    = trig_ctrl_q[0];
  assign trig_ext_en      = trig_ctrl_q[1];
  assign trig_accepted_only = trig_ctrl_q[2];
  assign trig_thresh      = trig_thresh_q;
  assign hit_thresh       = hit_thresh_q;
  assign pretrig          = pretrig_q;
  assign gate_base        = gates_q[8:0];
  assign gate_flat        = gates_q[17:9];
  assign gate_log2        = gates_q[20:18];
  assign rt_min           = rise_band_q[9:0];
  assign rt_max           = rise_band_q[19:10];
  assign coef_set         = coef_set_q;
  assign trace_arm        = trace_arm_q;
  assign trace_chan_cfg   = trace_chan_q;

endmodule
