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

  assign scan_out   = 1'b0;
  assign res_valid  = 1'b0;
  assign res_chan   = '0;
  assign res_energy = '0;
  assign res_rise   = '0;
  assign res_oob    = 1'b0;
  assign res_over   = 1'b0;

endmodule
