// ============================================================================
// sg13g2_slgcp_1.sv
// Zero-delay model of the kit's clock gating cell
// ============================================================================

// The Liberty view describes this cell by a statetable, which read_liberty
// cannot turn into a model, so the latch and gate are written out here.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
