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

  assign win_release      = 1'b0;
  assign lane_rd_valid    = 1'b0;
  assign lane_rd_addr     = '0;
  assign load_valid       = 1'b0;
  assign load_addr        = '0;
  assign lane_coef_valid  = '0;
  assign lane_coef_index  = '0;
  assign lane_coef_data   = '0;
  assign pass_start       = '0;
  assign pass_chan        = '0;
  assign pass_base        = '0;
  assign pass_flat        = '0;
  assign pass_log2        = '0;
  assign pass_rt_min      = '0;
  assign pass_rt_max      = '0;
  assign cfg_valid        = '0;
  assign cfg_m            = '0;
  assign cfg_k            = '0;
  assign cfg_kb           = '0;
  assign cfg_t0           = '0;
  assign ev_req           = 1'b0;
  assign ev_nrec          = '0;
  assign ev_timestamp     = '0;
  assign ev_ts_invalid    = 1'b0;
  assign rec_valid        = 1'b0;
  assign rec_data         = '0;
  assign rec_last         = 1'b0;
  assign trace_start      = 1'b0;
  assign trace_chan       = '0;
  assign trace_addr       = '0;
  assign trace_timestamp  = '0;
  assign trace_ts_invalid = 1'b0;
  assign pass_time_valid  = 1'b0;
  assign pass_time        = '0;

endmodule
