// ============================================================================
// tdec_loop_buffer.sv
// Six bundle slots replayed for every window
// ============================================================================

module tdec_loop_buffer
  import tdec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          write,
  input  logic [2:0]    slot,
  input  bundle_t       value,
  output bundle_t [5:0] bundles
);

  // --------------------------------------------------------------------------
  // Legality against the standard program
  // --------------------------------------------------------------------------

  bundle_t standard;
  logic    slot_legal;
  logic    fixed_bits_legal;
  logic    legal_write;

  always_comb begin
    case (slot)
      3'd0, 3'd3: standard = BUNDLE_PROLOGUE;
      3'd1, 3'd4: standard = BUNDLE_STEADY;
      default:    standard = BUNDLE_EPILOGUE;
    endcase
  end

  assign slot_legal       = (slot <= 3'd5);
  assign fixed_bits_legal = (value.bm == standard.bm) & (value.fwd == standard.fwd) & (value.bwd == standard.bwd) & (value.tail == standard.tail);
  assign legal_write      = write & slot_legal & fixed_bits_legal;

  // --------------------------------------------------------------------------
  // Extrinsic enables
  // --------------------------------------------------------------------------

  // Only EXT of the steady and epilogue slots can differ from the standard
  // program, so those four bits are the whole storage. A prologue word with
  // EXT set is malformed and has no effect, because no prologue bit is kept.
  // The gate also opens during reset, so the reset value lands even without
  // a falling reset edge.
  logic       buffer_clk;
  logic [3:0] ext_enable;

  tdec_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (legal_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_enable <= 4'b1111;
    end else begin
      if (slot == 3'd1) ext_enable[0] <= value.ext;
      if (slot == 3'd2) ext_enable[1] <= value.ext;
      if (slot == 3'd4) ext_enable[2] <= value.ext;
      if (slot == 3'd5) ext_enable[3] <= value.ext;
    end
  end

  // --------------------------------------------------------------------------
  // Slots in order decoder * 3 + phase
  // --------------------------------------------------------------------------

  always_comb begin
    bundles        = {BUNDLE_EPILOGUE, BUNDLE_STEADY, BUNDLE_PROLOGUE, BUNDLE_EPILOGUE, BUNDLE_STEADY, BUNDLE_PROLOGUE};
    bundles[1].ext = ext_enable[0];
    bundles[2].ext = ext_enable[1];
    bundles[4].ext = ext_enable[2];
    bundles[5].ext = ext_enable[3];
  end

endmodule
