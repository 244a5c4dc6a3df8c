// Zero-delay model of the kit's clock gate for gate-level activity runs.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  // The enable latch is open while CLK is low, so a change of GATE at the rising edge that it
  // gates cannot reach GCLK in the same cycle.
  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
