// Ballistic-deficit correction

module shaper_correct (
  input  logic               core_clk,
  input  logic               rst_n,

  // Steps after the pass, one cycle apart
  input  logic               finish,
  input  logic               step_rise,
  input  logic               step_low,
  input  logic               step_high,
  input  logic               step_partial,
  input  logic               step_result,

  input  logic [9:0]         rise,
  input  logic [9:0]         t0,
  input  logic signed [15:0] kb,
  input  logic signed [23:0] energy,

  // Borrowed multiplier and adder
  output logic               alt_load_a,
  output logic signed [24:0] alt_a,
  output logic               alt_load_b,
  output logic signed [13:0] alt_b,
  output logic               alt_load_low,
  output logic               alt_sum,
  output logic signed [23:0] alt_addend,
  input  logic signed [38:0] product,
  input  logic signed [39:0] sum,

  output logic [9:0]         rise_out,
  output logic signed [23:0] energy_corr,
  output logic               energy_corr_sat
);

  logic [9:0]         rise_q;
  logic signed [10:0] offset;
  logic signed [32:0] corrected;

  // Hold R for the record
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= '0;
    end else if (finish) begin
      rise_q <= rise;
    end
  end

  // f = KB (R - T0), then E f as two partial products on the halves of f
  assign offset       = {1'b0, rise_q} - {1'b0, t0};
  assign alt_load_a   = step_rise || step_low;
  assign alt_a        = step_rise ? 25'(kb) : 25'(energy);
  assign alt_load_b   = step_rise || step_low || step_high;
  assign alt_b        = step_rise ? 14'(offset)
                      : step_low  ? {1'b0, product[12:0]}
                      : product[26:13];
  assign alt_load_low = step_partial;
  assign alt_sum      = step_result;
  assign alt_addend   = energy;

  // Ecorr = saturate24(E + (E f >>> 20)), with the sum scaled by 2^7
  assign corrected       = sum[39:7];
  assign energy_corr_sat = (corrected[32:23] != {10{corrected[23]}});
  assign energy_corr     = energy_corr_sat ? (corrected[32] ? 24'sh800000 : 24'sh7FFFFF)
                                           : corrected[23:0];
  assign rise_out        = rise_q;

endmodule
