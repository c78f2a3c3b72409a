// ============================================================================
// tdec_op_decode.sv
// Operation stream front end and block admission
// ============================================================================

module tdec_op_decode
  import tdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Operation stream
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,

  // Configuration and loop buffer
  output config_t     cfg,
  output logic        cfg_valid,
  output logic        bundle_write,
  output logic [2:0]  bundle_slot,
  output bundle_t     bundle_value,

  // Block admission
  output logic        start,
  input  logic        block_done,
  output logic        block_in_flight,

  // Memory BIST
  input  logic        bist_start_sync,
  output logic        bist_request,
  output logic        bist_go,
  input  logic        bist_finish,
  output logic        bist_busy
);

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  logic        word_accepted;
  logic        word_valid;
  logic [63:0] word;
  logic        word_clk;

  assign word_accepted = op_valid & op_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_accepted;
    end
  end

  tdec_clock_gate word_gate (
    .clk         (clk),
    .enable      (word_accepted),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= op_data;
  end

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [3:0] opcode;
  logic       config_word;
  logic       bundle_word;

  assign opcode       = word[63:60];
  assign config_word  = word_valid & (opcode == OP_CONFIG) & (word[59:55] == '0);
  assign bundle_word  = word_valid & (opcode == OP_BUNDLE) & (word[59:33] == '0) & (word[7:3] == '0);

  // Bundle legality is judged by the loop buffer
  assign bundle_write = bundle_word;
  assign bundle_slot  = word[2:0];
  assign bundle_value = bundle_t'(word[32:8]);

  // --------------------------------------------------------------------------
  // Configuration check
  // --------------------------------------------------------------------------

  config_t     word_config;
  logic [13:0] rounded_size;
  logic        size_legal;
  logic        interleaver_legal;
  logic        iterations_legal;
  logic        windows_legal;

  assign word_config.block_size   = word[12:0];
  assign word_config.f1           = word[25:13];
  assign word_config.f2           = word[38:26];
  assign word_config.iterations   = word[42:39];
  assign word_config.window_count = word[50:43];
  assign word_config.scale        = word[54:51];

  assign rounded_size      = {1'b0, word_config.block_size} + 14'd127;
  assign size_legal        = (word_config.block_size >= 13'(MIN_BLOCK_SIZE)) & (word_config.block_size <= 13'(MAX_BLOCK_SIZE)) & (word_config.block_size[2:0] == 3'd0);
  assign interleaver_legal = word_config.f1[0] & (word_config.f1 < word_config.block_size) & ~word_config.f2[0] & (word_config.f2 < word_config.block_size);
  assign iterations_legal  = (word_config.iterations >= 4'd1) & (word_config.iterations <= 4'(MAX_ITERATIONS));
  assign windows_legal     = (word_config.window_count == {1'b0, rounded_size[13:7]});

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // The gate also opens during reset, so the group is reset on a clock edge
  // even where the reset has no falling edge, as at power-up in two-state
  // simulation.
  logic config_clk;

  tdec_clock_gate config_gate (
    .clk         (clk),
    .enable      (config_word | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg       <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg       <= word_config;
      cfg_valid <= size_legal & interleaver_legal & iterations_legal & windows_legal;
    end
  end

  // --------------------------------------------------------------------------
  // Block admission
  // --------------------------------------------------------------------------

  // LOAD is decoded at the pins, so op_ready falls in the cycle right after
  // the accepting edge and the configuration stored one edge earlier is used.
  logic load_accepted;
  logic in_flight_next;

  assign load_accepted  = word_accepted & (op_data[63:60] == OP_LOAD) & (op_data[59:0] == '0);
  assign in_flight_next = load_accepted | (block_in_flight & ~block_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start           <= 1'b0;
      block_in_flight <= 1'b0;
    end else begin
      start           <= load_accepted;
      block_in_flight <= in_flight_next;
    end
  end

  // --------------------------------------------------------------------------
  // BIST request, a block in flight goes first
  // --------------------------------------------------------------------------

  logic bist_previous;
  logic bist_pending;
  logic bist_active;
  logic bist_edge;
  logic new_request;
  logic launch;
  logic pending_next;
  logic active_next;

  // A request while one is pending or running joins it
  assign bist_edge    = bist_start_sync & ~bist_previous;
  assign new_request  = bist_edge & ~bist_pending & ~bist_active;
  assign launch       = bist_pending & ~block_in_flight;
  assign pending_next = new_request | (bist_pending & ~launch);
  assign active_next  = launch | (bist_active & ~bist_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_previous <= 1'b0;
      bist_pending  <= 1'b0;
      bist_active   <= 1'b0;
      bist_request  <= 1'b0;
      bist_go       <= 1'b0;
    end else begin
      bist_previous <= bist_start_sync;
      bist_pending  <= pending_next;
      bist_active   <= active_next;
      bist_request  <= new_request;
      bist_go       <= launch;
    end
  end

  assign bist_busy = bist_pending | bist_active;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= ~in_flight_next & ~pending_next & ~active_next;
    end
  end

endmodule
