// Deconvolution shaper

module dpp_shaper (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in,
  output logic        scan_out,

  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic        smp_over,

  input  logic        pass_start,
  input  logic [2:0]  pass_chan,
  input  logic [8:0]  pass_base,
  input  logic [8:0]  pass_flat,
  input  logic [2:0]  pass_log2,
  input  logic [9:0]  pass_rt_min,
  input  logic [9:0]  pass_rt_max,

  input  logic        cfg_valid,
  input  logic [8:0]  cfg_m,
  input  logic [15:0] cfg_k,
  input  logic [15:0] cfg_kb,
  input  logic [9:0]  cfg_t0,

  output logic        res_valid,
  output logic [2:0]  res_chan,
  output logic [23:0] res_energy,
  output logic [9:0]  res_rise,
  output logic        res_oob,
  output logic        res_over
);

  localparam int FINISH = 12;

  // Chains are stitched in the netlist
  assign scan_out = 1'b0;

  // Register every input at the edge
  logic        smp_valid_q;
  logic [15:0] smp_data_q;
  logic        smp_over_q;
  logic        pass_start_q;
  logic [2:0]  pass_chan_q;
  logic [8:0]  pass_base_q;
  logic [8:0]  pass_flat_q;
  logic [2:0]  pass_log2_q;
  logic [9:0]  pass_rt_min_q;
  logic [9:0]  pass_rt_max_q;
  logic        cfg_valid_q;
  logic [8:0]  cfg_m_q;
  logic [15:0] cfg_k_q;
  logic [15:0] cfg_kb_q;
  logic [9:0]  cfg_t0_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q   <= 1'b0;
      smp_data_q    <= '0;
      smp_over_q    <= 1'b0;
      pass_start_q  <= 1'b0;
      pass_chan_q   <= '0;
      pass_base_q   <= '0;
      pass_flat_q   <= '0;
      pass_log2_q   <= '0;
      pass_rt_min_q <= '0;
      pass_rt_max_q <= '0;
      cfg_valid_q   <= 1'b0;
      cfg_m_q       <= '0;
      cfg_k_q       <= '0;
      cfg_kb_q      <= '0;
      cfg_t0_q      <= '0;
    end else begin
      smp_valid_q   <= smp_valid;
      smp_data_q    <= smp_data;
      smp_over_q    <= smp_over;
      pass_start_q  <= pass_start;
      pass_chan_q   <= pass_chan;
      pass_base_q   <= pass_base;
      pass_flat_q   <= pass_flat;
      pass_log2_q   <= pass_log2;
      pass_rt_min_q <= pass_rt_min;
      pass_rt_max_q <= pass_rt_max;
      cfg_valid_q   <= cfg_valid;
      cfg_m_q       <= cfg_m;
      cfg_k_q       <= cfg_k;
      cfg_kb_q      <= cfg_kb;
      cfg_t0_q      <= cfg_t0;
    end
  end

  // Channel parameters: shadow loaded during the previous pass, active from pass start
  logic [8:0]  shadow_m_q;
  logic [15:0] shadow_k_q;
  logic [15:0] shadow_kb_q;
  logic [9:0]  shadow_t0_q;
  logic [8:0]  m_q;
  logic [15:0] k_q;
  logic [15:0] kb_q;
  logic [9:0]  t0_q;

  logic shadow_clk;
  clock_gate u_gate_shadow (.clk(core_clk), .enable(cfg_valid_q), .scan_en(scan_en),
                            .gated_clk(shadow_clk));

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_m_q  <= '0;
      shadow_k_q  <= '0;
      shadow_kb_q <= '0;
      shadow_t0_q <= '0;
    end else begin
      shadow_m_q  <= cfg_m_q;
      shadow_k_q  <= cfg_k_q;
      shadow_kb_q <= cfg_kb_q;
      shadow_t0_q <= cfg_t0_q;
    end
  end

  logic active_clk;
  clock_gate u_gate_active (.clk(core_clk), .enable(pass_start_q), .scan_en(scan_en),
                            .gated_clk(active_clk));

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_q  <= '0;
      k_q  <= '0;
      kb_q <= '0;
      t0_q <= '0;
    end else begin
      m_q  <= shadow_m_q;
      k_q  <= shadow_k_q;
      kb_q <= shadow_kb_q;
      t0_q <= shadow_t0_q;
    end
  end

  // Pass control: 512 samples, then the finishing steps
  logic              running_q;
  logic              busy_q;
  logic [9:0]        count_q;
  logic [5:1]        strobe_q;
  logic [FINISH-1:0] last_q;
  logic              over_q;
  logic              accept;
  logic              clear;

  assign accept = smp_valid_q && running_q;
  assign clear  = pass_start_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      busy_q    <= 1'b0;
      strobe_q  <= '0;
      last_q    <= '0;
    end else begin
      if (clear) begin
        running_q <= 1'b1;
        busy_q    <= 1'b1;
      end else begin
        if (accept && count_q == 10'd511) begin
          running_q <= 1'b0;
        end
        if (last_q[FINISH-1]) begin
          busy_q <= 1'b0;
        end
      end
      strobe_q <= {strobe_q[4:1], accept};
      last_q   <= {last_q[FINISH-2:0], accept && count_q == 10'd511};
    end
  end

  logic count_clk;
  clock_gate u_gate_count (.clk(core_clk), .enable(accept || clear), .scan_en(scan_en),
                           .gated_clk(count_clk));

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      over_q  <= 1'b0;
    end else if (clear) begin
      count_q <= '0;
      over_q  <= 1'b0;
    end else begin
      count_q <= count_q + 10'd1;
      over_q  <= over_q || smp_over_q;
    end
  end

  // Delay buffer: write y[n] at n, then read y[n+1-M] in the next cycle
  logic        mem_enable_q;
  logic        mem_write_q;
  logic [8:0]  mem_addr_q;
  logic [15:0] write_data_q;
  logic [31:0] mem_rdata;
  logic [15:0] read_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      mem_write_q  <= 1'b0;
    end else begin
      mem_enable_q <= accept || strobe_q[1];
      mem_write_q  <= accept;
    end
  end

  logic mem_clk;
  clock_gate u_gate_mem (.clk(core_clk), .enable(accept || strobe_q[1]), .scan_en(scan_en),
                         .gated_clk(mem_clk));

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr_q   <= '0;
      write_data_q <= '0;
    end else if (accept) begin
      mem_addr_q   <= count_q[8:0];
      write_data_q <= smp_data_q;
    end else begin
      mem_addr_q   <= count_q[8:0] - m_q;
    end
  end

  sram_512x32 u_buffer (
    .clk    (core_clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .addr   (mem_addr_q),
    .wdata  ({16'd0, write_data_q}),
    .rdata  (mem_rdata)
  );

  logic read_clk;
  clock_gate u_gate_read (.clk(core_clk), .enable(strobe_q[3]), .scan_en(scan_en),
                          .gated_clk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= mem_rdata[15:0];
    end
  end

  // Sample index in the difference stage is count_q - 1; yd = 0 and the gates use it
  logic [9:0]  base_stop;
  logic [9:0]  flat_stop;
  logic [15:0] delayed;
  logic        in_base;
  logic        in_flat;
  logic        flat_last;

  assign base_stop = {1'b0, pass_base_q} + (10'd1 << pass_log2_q);
  assign flat_stop = {1'b0, pass_flat_q} + (10'd1 << pass_log2_q);
  assign delayed   = (count_q > {1'b0, m_q}) ? read_data_q : 16'd0;
  assign in_base   = (count_q > {1'b0, pass_base_q}) && (count_q <= base_stop);
  assign in_flat   = (count_q > {1'b0, pass_flat_q}) && (count_q <= flat_stop);
  assign flat_last = (count_q == flat_stop);

  // Datapath
  logic               alt_load_a;
  logic signed [24:0] alt_a;
  logic               alt_load_b;
  logic signed [13:0] alt_b;
  logic               alt_load_low;
  logic               alt_sum;
  logic signed [23:0] alt_addend;
  logic signed [38:0] product;
  logic signed [39:0] sum;
  logic signed [15:0] yd;
  logic signed [25:0] w;
  logic [9:0]         rise;
  logic signed [23:0] energy;
  logic               energy_sat;
  logic [9:0]         rise_out;
  logic signed [23:0] energy_corr;
  logic               energy_corr_sat;

  shaper_deconv u_deconv (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .busy         (busy_q),
    .clear        (clear),
    .strobe1      (strobe_q[1]),
    .strobe2      (strobe_q[2]),
    .strobe3      (strobe_q[3]),
    .strobe4      (strobe_q[4]),
    .y            (write_data_q),
    .yd           (delayed),
    .k            (k_q),
    .alt_load_a   (alt_load_a),
    .alt_a        (alt_a),
    .alt_load_b   (alt_load_b),
    .alt_b        (alt_b),
    .alt_load_low (alt_load_low),
    .alt_sum      (alt_sum),
    .alt_addend   (alt_addend),
    .product      (product),
    .sum          (sum),
    .yd_out       (yd),
    .w            (w)
  );

  shaper_rise u_rise (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .strobe2   (strobe_q[2]),
    .y         (write_data_q),
    .in_base   (in_base),
    .in_flat   (in_flat),
    .flat_last (flat_last),
    .log2      (pass_log2_q),
    .strobe4   (strobe_q[4]),
    .yd        (yd),
    .flat_stop (flat_stop),
    .rise      (rise)
  );

  shaper_energy u_energy (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .strobe2    (strobe_q[2]),
    .in_base    (in_base),
    .in_flat    (in_flat),
    .strobe4    (strobe_q[4]),
    .strobe5    (strobe_q[5]),
    .w          (w),
    .log2       (pass_log2_q),
    .finish     (last_q[5]),
    .energy     (energy),
    .energy_sat (energy_sat)
  );

  shaper_correct u_correct (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .finish          (last_q[5]),
    .step_rise       (last_q[6]),
    .step_low        (last_q[8]),
    .step_high       (last_q[9]),
    .step_partial    (last_q[10]),
    .step_result     (last_q[11]),
    .rise            (rise),
    .t0              (t0_q),
    .kb              (kb_q),
    .energy          (energy),
    .alt_load_a      (alt_load_a),
    .alt_a           (alt_a),
    .alt_load_b      (alt_load_b),
    .alt_b           (alt_b),
    .alt_load_low    (alt_load_low),
    .alt_sum         (alt_sum),
    .alt_addend      (alt_addend),
    .product         (product),
    .sum             (sum),
    .rise_out        (rise_out),
    .energy_corr     (energy_corr),
    .energy_corr_sat (energy_corr_sat)
  );

  // Result, held until the next pass ends
  logic        res_valid_q;
  logic [2:0]  res_chan_q;
  logic [23:0] res_energy_q;
  logic [9:0]  res_rise_q;
  logic        res_oob_q;
  logic        res_over_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= last_q[FINISH-1];
    end
  end

  logic result_clk;
  clock_gate u_gate_result (.clk(core_clk), .enable(last_q[FINISH-1]), .scan_en(scan_en),
                            .gated_clk(result_clk));

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_chan_q   <= '0;
      res_energy_q <= '0;
      res_rise_q   <= '0;
      res_oob_q    <= 1'b0;
      res_over_q   <= 1'b0;
    end else begin
      res_chan_q   <= pass_chan_q;
      res_energy_q <= energy_corr;
      res_rise_q   <= rise_out;
      res_oob_q    <= (rise_out < pass_rt_min_q) || (rise_out > pass_rt_max_q);
      res_over_q   <= over_q || energy_sat || energy_corr_sat;
    end
  end

  assign res_valid  = res_valid_q;
  assign res_chan   = res_chan_q;
  assign res_energy = res_energy_q;
  assign res_rise   = res_rise_q;
  assign res_oob    = res_oob_q;
  assign res_over   = res_over_q;

endmodule
