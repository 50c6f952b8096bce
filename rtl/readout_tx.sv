// Readout serializer

module readout_tx (
  input  logic        ro_clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,

  output logic [3:0]  ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

  logic [59:0] shift_q;
  logic [3:0]  remaining_q;
  logic [3:0]  data_q;
  logic        valid_q;
  logic        advance;
  logic        take_entry;

  // Move to the next nibble when the current one is taken or none is shown
  assign advance    = !valid_q || ro_ready;
  assign take_entry = advance && (remaining_q == 4'd0) && fifo_valid;
  assign fifo_pop   = take_entry;

  // The port registers feed the pads directly
  always_ff @(posedge ro_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q     <= '0;
      remaining_q <= '0;
      data_q      <= '0;
      valid_q     <= 1'b0;
    end else if (advance) begin
      if (remaining_q != 4'd0) begin
        data_q      <= shift_q[59:56];
        shift_q     <= {shift_q[55:0], 4'd0};
        remaining_q <= remaining_q - 4'd1;
        valid_q     <= 1'b1;
      end else if (fifo_valid) begin
        data_q      <= fifo_data[63:60];
        shift_q     <= fifo_data[59:0];
        remaining_q <= 4'd15;
        valid_q     <= 1'b1;
      end else begin
        valid_q <= 1'b0;
      end
    end
  end

  assign ro_data  = data_q;
  assign ro_valid = valid_q;

endmodule
