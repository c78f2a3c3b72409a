// ============================================================================
// tdec_reset_sync.sv
// Two-flop reset synchronizer with test bypass
// ============================================================================

module tdec_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_rst_n,
  output logic rst_n
);

  // The flops carry no reset, so the reset is asserted and released on an
  // edge of this clock and the handshake outputs fall with the logic behind them.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= raw_rst_n;
    second_stage <= first_stage;
  end

  // Scan bypass
  assign rst_n = test_mode ? raw_rst_n : second_stage;

endmodule
