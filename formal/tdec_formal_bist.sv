// ============================================================================
// tdec_formal_bist.sv
// Operation decode and BIST controller as the top connects them
// ============================================================================

module tdec_formal_bist
  import tdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic                   op_valid,
  input  logic [63:0]            op_data,
  input  logic                   block_done,
  input  logic                   bist_start_sync,
  input  logic [MACRO_COUNT-1:0] bist_not_zero,
  input  logic [MACRO_COUNT-1:0] bist_not_one,

  // Every output of the controller
  output logic                   bist_finish,
  output bist_cmd_t              bist_cmd,
  output logic                   bist_done,
  output logic                   bist_fail,

  // The LLR-side reset and the hold counter of the root gate, free here
  input  logic                   gate_hold
);

  // Only the controller differs between the two copies, so the operation
  // decode sees equal inputs in both until a controller output differs, and
  // its own outputs need no comparison.
  logic          op_ready;
  config_t       cfg;
  logic          cfg_valid;
  logic          bundle_write;
  logic [2:0]    bundle_slot;
  bundle_t       bundle_value;
  logic          start;
  logic          block_in_flight;
  logic          bist_busy;
  logic          bist_request;
  logic          bist_go;
  logic          root_enable;
  logic          core_clk;

  tdec_op_decode op_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .bundle_write    (bundle_write),
    .bundle_slot     (bundle_slot),
    .bundle_value    (bundle_value),
    .start           (start),
    .block_done      (block_done),
    .block_in_flight (block_in_flight),
    .bist_start_sync (bist_start_sync),
    .bist_request    (bist_request),
    .bist_go         (bist_go),
    .bist_finish     (bist_finish),
    .bist_busy       (bist_busy)
  );

  // Root clock gate
  assign root_enable = block_in_flight | bist_busy | ~rst_n | gate_hold;

  tdec_clock_gate root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  tdec_bist bist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .request       (bist_request),
    .go            (bist_go),
    .finish        (bist_finish),
    .bist_cmd      (bist_cmd),
    .bist_not_zero (bist_not_zero),
    .bist_not_one  (bist_not_one),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
