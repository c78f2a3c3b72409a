// ============================================================================
// tdec.sv
// Radix-4 max-log-MAP LTE turbo decoder top
// ============================================================================

module tdec
  import tdec_pkg::*;
(
  input  logic        clk,
  input  logic        llr_clk,
  input  logic        rst_n,
  input  logic        llr_rst_n,

  // Operation stream
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,

  // LLR stream
  input  logic        llr_tvalid,
  output logic        llr_tready,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tlast,

  // Hard decisions
  output logic        hd_tvalid,
  input  logic        hd_tready,
  output logic [31:0] hd_tdata,
  output logic        hd_tlast,
  output logic        hd_tuser,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Memory BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Chains are stitched by the flow
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_llr_rst_n;
  logic llr_side_rst_n;
  logic fifo_read_rst_n;

  tdec_reset_sync core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  tdec_reset_sync core_llr_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (llr_rst_n),
    .rst_n     (core_llr_rst_n)
  );

  tdec_reset_sync llr_reset_sync (
    .clk       (llr_clk),
    .test_mode (test_mode),
    .raw_rst_n (rst_n & llr_rst_n),
    .rst_n     (llr_side_rst_n)
  );

  assign fifo_read_rst_n = core_rst_n & core_llr_rst_n;

  // --------------------------------------------------------------------------
  // BIST start synchronizer
  // --------------------------------------------------------------------------

  logic bist_start_sync;

  tdec_sync bist_start_synchronizer (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (bist_start),
    .data_out (bist_start_sync)
  );

  // --------------------------------------------------------------------------
  // Operation front end
  // --------------------------------------------------------------------------

  config_t       cfg;
  logic          cfg_valid;
  logic          bundle_write;
  logic [2:0]    bundle_slot;
  bundle_t       bundle_value;
  bundle_t [5:0] bundles;
  logic          start;
  logic          block_done;
  logic          block_in_flight;
  logic          bist_request;
  logic          bist_go;
  logic          bist_finish;
  logic          bist_busy;

  tdec_op_decode op_decode (
    .clk             (clk),
    .rst_n           (core_rst_n),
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

  tdec_loop_buffer loop_buffer (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .write   (bundle_write),
    .slot    (bundle_slot),
    .value   (bundle_value),
    .bundles (bundles)
  );

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  // The gate stays open for 8 cycles after either core-side reset is
  // released, so the FIFO read side and its pointer synchronizers settle
  // even when the block is idle.
  logic [3:0] reset_hold_count;
  logic       root_enable;
  logic       core_clk;

  always_ff @(posedge clk or negedge fifo_read_rst_n) begin
    if (!fifo_read_rst_n) begin
      reset_hold_count <= 4'd8;
    end else if (reset_hold_count != 4'd0) begin
      reset_hold_count <= reset_hold_count - 4'd1;
    end
  end

  assign root_enable = block_in_flight | bist_busy | ~core_rst_n | ~core_llr_rst_n | (reset_hold_count != 4'd0);

  tdec_clock_gate root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // --------------------------------------------------------------------------
  // LLR FIFO
  // --------------------------------------------------------------------------

  logic        fifo_valid;
  logic [48:0] fifo_data;
  logic        fifo_ready;

  tdec_llr_fifo llr_fifo (
    .llr_clk    (llr_clk),
    .llr_rst_n  (llr_side_rst_n),
    .scan_en    (scan_en),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast),
    .clk        (core_clk),
    .rst_n      (fifo_read_rst_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  bist_cmd_t              bist_cmd;
  logic [MACRO_COUNT-1:0] bist_not_zero;
  logic [MACRO_COUNT-1:0] bist_not_one;

  tdec_bist bist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .request       (bist_request),
    .go            (bist_go),
    .finish        (bist_finish),
    .bist_cmd      (bist_cmd),
    .bist_not_zero (bist_not_zero),
    .bist_not_one  (bist_not_one),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Decoder core
  // --------------------------------------------------------------------------

  tdec_core core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .llr_abort_n (core_llr_rst_n),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid),
    .bundles     (bundles),
    .start       (start),
    .block_done  (block_done),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_ready  (fifo_ready),
    .hd_tvalid   (hd_tvalid),
    .hd_tready   (hd_tready),
    .hd_tdata    (hd_tdata),
    .hd_tlast    (hd_tlast),
    .hd_tuser    (hd_tuser),
    .bist_cmd      (bist_cmd),
    .bist_not_zero (bist_not_zero),
    .bist_not_one  (bist_not_one)
  );

endmodule
