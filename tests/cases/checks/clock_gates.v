// Kit clock gates for cell-level simulation

// Liberty gives these cells as state tables, which a model read from Liberty leaves out.
// The enable latch is open while CLK is low, so the gated clock never glitches.
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
