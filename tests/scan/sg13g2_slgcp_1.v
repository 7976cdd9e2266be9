// ============================================================================
// sg13g2_slgcp_1.v
// Behavioural model of the kit's scan clock gate
// ============================================================================
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  // Latch open while the clock is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
