// Trapezoidal energy

module shaper_energy (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,

  // Gates, with the difference stage
  input  logic               strobe2,
  input  logic               in_base,
  input  logic               in_flat,

  // Deconvolved sample w[n], three cycles later
  input  logic               strobe4,
  input  logic               strobe5,
  input  logic signed [25:0] w,

  input  logic [2:0]         log2,
  input  logic               finish,
  output logic signed [23:0] energy,
  output logic               energy_sat
);

  logic               base3_q;
  logic               flat3_q;
  logic               base5_q;
  logic               flat5_q;
  logic signed [33:0] total_q;
  logic signed [23:0] energy_q;
  logic               energy_sat_q;

  logic signed [33:0] mean;
  logic               mean_sat;

  // Carry the gate marks along with the sample
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      base3_q <= 1'b0;
      flat3_q <= 1'b0;
      base5_q <= 1'b0;
      flat5_q <= 1'b0;
    end else begin
      if (strobe2) begin
        base3_q <= in_base;
        flat3_q <= in_flat;
      end
      if (strobe4) begin
        base5_q <= base3_q;
        flat5_q <= flat3_q;
      end
    end
  end

  // S = sum of w over the flat-top gate less its sum over the baseline gate
  logic total_clk;
  clock_gate u_gate_total (.clk(core_clk), .enable(strobe5 || clear), .scan_en(scan_en),
                           .gated_clk(total_clk));

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= '0;
    end else if (clear) begin
      total_q <= '0;
    end else if (flat5_q && !base5_q) begin
      total_q <= total_q + 34'(w);
    end else if (base5_q && !flat5_q) begin
      total_q <= total_q - 34'(w);
    end
  end

  // E = saturate24(S >>> G)
  assign mean     = total_q >>> log2;
  assign mean_sat = (mean[33:23] != {11{mean[23]}});

  logic energy_clk;
  clock_gate u_gate_energy (.clk(core_clk), .enable(finish), .scan_en(scan_en),
                            .gated_clk(energy_clk));

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_q     <= '0;
      energy_sat_q <= 1'b0;
    end else begin
      energy_q     <= mean_sat ? (mean[33] ? 24'sh800000 : 24'sh7FFFFF) : mean[23:0];
      energy_sat_q <= mean_sat;
    end
  end

  assign energy     = energy_q;
  assign energy_sat = energy_sat_q;

endmodule
