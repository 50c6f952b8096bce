// Lane front

module lane_front (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank read data, edge 3
  input  logic         bank_rd_valid,
  input  logic [255:0] bank_rd_data,

  // Pass start and coefficient shadow load
  input  logic         pass_start,
  input  logic [2:0]   pass_chan,
  input  logic         coef_valid,
  input  logic [2:0]   coef_index,
  input  logic [31:0]  coef_data,

  // Rebuilt samples to the shaper
  output logic         smp_valid,
  output logic [15:0]  smp_data,
  output logic         smp_over
);

  localparam int MACS  = 8;
  localparam int DELAY = 4;

  // Pass control
  logic        run_q;
  logic [7:0]  word_count_q;
  logic [2:0]  chan_q;
  logic        take;
  logic        op_load_q;
  logic        op_live_q;
  logic [1:0]  step_q;
  logic        first_q;
  logic [DELAY-1:0] valid_pipe_q;
  logic [DELAY-1:0] over_pipe_q;

  // Datapath
  logic [MACS-1:0][27:0]        transport_q;
  logic [MACS-1:0][27:0]        operand_q;
  logic [MACS-1:0][13:0]        prev_q;
  logic [MACS-1:0][31:0]        shadow_q;
  logic [MACS-1:0][15:0]        coef_a_q;
  logic [MACS-1:0][15:0]        coef_b_q;
  logic [MACS-1:0][14:0]        mul_b_q;
  logic [MACS-1:0][29:0]        product_q;
  logic [33:0]                  acc_q;
  logic [15:0]                  smp_data_q;
  logic                         smp_valid_q;
  logic                         smp_over_q;

  logic        dp_busy;
  logic        prev_load;
  logic        coef_load;
  logic [33:0] tree_sum;
  logic [19:0] scaled;
  logic        sat;
  logic [MACS-1:0][13:0] current;

  // Accept the 256 words of a pass after its start
  assign take = bank_rd_valid && run_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      word_count_q <= '0;
      chan_q       <= '0;
    end else if (pass_start) begin
      run_q        <= 1'b1;
      word_count_q <= '0;
      chan_q       <= pass_chan;
    end else if (take) begin
      word_count_q <= word_count_q + 8'd1;
      if (word_count_q == 8'd255) begin
        run_q <= 1'b0;
      end
    end
  end

  // Sequence the four cycles of a word: P and D of the even sample, then of the odd one
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_load_q <= 1'b0;
      op_live_q <= 1'b0;
      step_q    <= '0;
      first_q   <= 1'b0;
    end else begin
      op_load_q <= take;
      if (op_load_q) begin
        op_live_q <= 1'b1;
      end else if (step_q == 2'd3) begin
        op_live_q <= 1'b0;
      end
      step_q <= op_load_q ? 2'd0 : step_q + 2'd1;
      if (pass_start) begin
        first_q <= 1'b1;
      end else if (op_live_q && step_q == 2'd0) begin
        first_q <= 1'b0;
      end
    end
  end

  // Sample in use: even in steps 0 and 1, odd in steps 2 and 3
  always_comb begin
    for (int k = 0; k < MACS; k++) begin
      current[k] = step_q[1] ? operand_q[k][27:14] : operand_q[k][13:0];
    end
  end

  // Track valid samples and the own channel's range marks through the MAC
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe_q <= '0;
      over_pipe_q  <= '0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[DELAY-2:0], op_live_q && !step_q[0]};
      over_pipe_q  <= {over_pipe_q[DELAY-2:0], current[0] == 14'd0 || current[0] == 14'h3FFF};
    end
  end

  // Transport register, 14-bit samples only
  logic transport_clk;
  clock_gate u_gate_transport (.clk(core_clk), .enable(take), .scan_en(scan_en),
                               .gated_clk(transport_clk));

  always_ff @(posedge transport_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_q <= '0;
    end else begin
      for (int c = 0; c < MACS; c++) begin
        transport_q[c] <= {bank_rd_data[32*c+29 -: 14], bank_rd_data[32*c+13 -: 14]};
      end
    end
  end

  // Crossbar: MAC k takes source (c + k) mod 8
  logic operand_clk;
  clock_gate u_gate_operand (.clk(core_clk), .enable(op_load_q), .scan_en(scan_en),
                             .gated_clk(operand_clk));

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= '0;
    end else begin
      for (int k = 0; k < MACS; k++) begin
        operand_q[k] <= transport_q[3'(chan_q + 3'(k))];
      end
    end
  end

  // Previous sample, or the first sample itself so that x[-1] = x[0]
  logic prev_clk;
  assign prev_load = op_live_q && (step_q[0] || (first_q && step_q == 2'd0));
  clock_gate u_gate_prev (.clk(core_clk), .enable(prev_load), .scan_en(scan_en),
                          .gated_clk(prev_clk));

  always_ff @(posedge prev_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_q <= '0;
    end else begin
      prev_q <= current;
    end
  end

  // Shadow coefficients, one gate per MAC
  for (genvar k = 0; k < MACS; k++) begin : g_shadow
    logic shadow_clk;
    clock_gate u_gate_shadow (.clk(core_clk), .enable(coef_valid && coef_index == 3'(k)),
                              .scan_en(scan_en), .gated_clk(shadow_clk));

    logic [31:0] word_q;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= coef_data;
      end
    end

    assign shadow_q[k] = word_q;
  end

  // Active coefficients: swapped in at pass start, then P and D rotate past the multiplier
  logic coef_clk;
  assign coef_load = pass_start || (dp_busy && !first_q);
  clock_gate u_gate_coef (.clk(core_clk), .enable(coef_load), .scan_en(scan_en),
                          .gated_clk(coef_clk));

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a_q <= '0;
      coef_b_q <= '0;
    end else if (pass_start) begin
      for (int k = 0; k < MACS; k++) begin
        coef_a_q[k] <= shadow_q[k][15:0];
        coef_b_q[k] <= shadow_q[k][31:16];
      end
    end else begin
      coef_a_q <= coef_b_q;
      coef_b_q <= coef_a_q;
    end
  end

  // MAC datapath, clocked while a word is in flight
  logic dp_clk;
  assign dp_busy = op_load_q || op_live_q || (|valid_pipe_q);
  clock_gate u_gate_dp (.clk(core_clk), .enable(dp_busy), .scan_en(scan_en),
                        .gated_clk(dp_clk));

  // Multiplier operand: x[n] in the first cycle of a sample, x[n] - x[n-1] in the second
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_b_q <= '0;
    end else begin
      for (int k = 0; k < MACS; k++) begin
        mul_b_q[k] <= step_q[0] ? {1'b0, current[k]} - {1'b0, prev_q[k]} : {1'b0, current[k]};
      end
    end
  end

  // Multiply
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      for (int k = 0; k < MACS; k++) begin
        product_q[k] <= 30'($signed(coef_a_q[k]) * $signed(mul_b_q[k]));
      end
    end
  end

  // Add the eight products and accumulate the two of a sample in a stage of its own
  always_comb begin
    tree_sum = step_q[0] ? acc_q : '0;
    for (int k = 0; k < MACS; k++) begin
      tree_sum = tree_sum + 34'($signed(product_q[k]));
    end
  end

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else begin
      acc_q <= tree_sum;
    end
  end

  // Scale by 2^-14 and saturate to 16 bits
  assign scaled = acc_q[33:14];
  assign sat    = (scaled[19:15] != {5{scaled[15]}});

  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data_q <= '0;
    end else if (sat) begin
      smp_data_q <= scaled[19] ? 16'h8000 : 16'h7FFF;
    end else begin
      smp_data_q <= scaled[15:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_over_q  <= 1'b0;
    end else begin
      smp_valid_q <= valid_pipe_q[DELAY-1];
      smp_over_q  <= valid_pipe_q[DELAY-1] && (over_pipe_q[DELAY-1] || sat);
    end
  end

  assign smp_valid = smp_valid_q;
  assign smp_data  = smp_data_q;
  assign smp_over  = smp_over_q;

endmodule
