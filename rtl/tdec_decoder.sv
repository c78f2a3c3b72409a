// ============================================================================
// tdec_decoder.sv
// Sliding-window radix-4 max-log-MAP decode datapath
// ============================================================================

module tdec_decoder import tdec_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  config_t            cfg,
  input  bundle_t [5:0]      bundles,
  input  logic               start,
  output logic               done,
  input  metric_t [1:0][7:0] tail_metrics,

  // Extrinsic banks, E0 E1 E2 O0 O1 O2
  output logic [5:0]         bank_rd_req,
  output logic [5:0][9:0]    bank_rd_addr,
  input  logic [5:0][31:0]   bank_rd_data,
  output logic [5:0]         bank_wr_req,
  output logic [5:0][9:0]    bank_wr_addr,
  output logic [5:0][31:0]   bank_wr_data,
  output logic [5:0][31:0]   bank_wr_mask,

  // Second-parity memory
  output logic               p2_req,
  output logic [9:0]         p2_addr,
  input  logic [63:0]        p2_rdata,

  // Window buffers W0 W1 W2 W3
  output logic [3:0]         window_req,
  output logic [3:0]         window_we,
  output logic [3:0][5:0]    window_addr,
  output logic [3:0][63:0]   window_wdata,
  input  logic [3:0][63:0]   window_rdata,

  // Boundary memories B0 B1
  output logic [1:0]         boundary_req,
  output logic [1:0]         boundary_we,
  output logic [1:0][7:0]    boundary_addr,
  output logic [1:0][47:0]   boundary_wdata,
  output logic [1:0][47:0]   boundary_wmask,
  input  logic [1:0][47:0]   boundary_rdata
);

  localparam int A             = SYSAPR_WIDTH;
  localparam int P             = PARITY_WIDTH;
  localparam int METRIC_BITS   = 8 * W;
  localparam int BACKWARD_SPAN = 10;

  if (WINDOW_WORD_WIDTH > 128) begin : g_window_word_check
    $error("window word of %0d bits exceeds the 128-bit buffer", WINDOW_WORD_WIDTH);
  end

  // --------------------------------------------------------------------------
  // Window sequencer
  // --------------------------------------------------------------------------

  logic        decoder;
  logic        first_iteration;
  logic        final_half;
  logic        prepare;
  logic        forward_valid;
  logic [11:0] forward_step;
  logic        forward_parity;
  logic        forward_last;
  logic        prefetch_valid;
  logic [5:0]  prefetch_window;

  typedef struct packed {
    logic       valid;
    logic [5:0] address;
    logic [5:0] window;
    logic       first;
    logic       last;
    logic       epilogue;
    logic       ext;
  } backward_t;

  // Backward stage 0 is the window-buffer read, stage 4 the start read, stage
  // 5 the ACS step, stage 6 the end-of-window write, stage 7 the boundary
  // store and stage 9 the write-back
  backward_t backward_read;
  backward_t backward [1:BACKWARD_SPAN-1];

  tdec_window_sequencer sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .bundles           (bundles),
    .start             (start),
    .done              (done),
    .decoder           (decoder),
    .first_iteration   (first_iteration),
    .final_half        (final_half),
    .prepare           (prepare),
    .forward_valid     (forward_valid),
    .forward_step      (forward_step),
    .forward_parity    (forward_parity),
    .forward_last      (forward_last),
    .backward_valid    (backward_read.valid),
    .backward_address  (backward_read.address),
    .backward_window   (backward_read.window),
    .backward_first    (backward_read.first),
    .backward_last     (backward_read.last),
    .backward_epilogue (backward_read.epilogue),
    .backward_ext      (backward_read.ext),
    .prefetch_valid    (prefetch_valid),
    .prefetch_window   (prefetch_window)
  );

  // Backward stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < BACKWARD_SPAN; i++) begin
        backward[i] <= '0;
      end
    end else begin
      backward[1] <= backward_read;
      for (int i = 2; i < BACKWARD_SPAN; i++) begin
        backward[i] <= backward[i - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // QPP address generators
  // --------------------------------------------------------------------------

  logic [1:0][POSITION_WIDTH-1:0] start_position;
  logic [1:0][POSITION_WIDTH-1:0] start_step;
  logic [POSITION_WIDTH-1:0]      increment;
  logic [1:0][POSITION_WIDTH-1:0] forward_position;
  logic [1:0][POSITION_WIDTH-1:0] forward_pitch;
  logic [1:0][POSITION_WIDTH-1:0] reverse_position;

  tdec_qpp_setup qpp_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .decoder        (decoder),
    .start_position (start_position),
    .start_step     (start_step),
    .increment      (increment)
  );

  tdec_qpp #(
    .REVERSE (1'b0)
  ) qpp_forward (
    .clk           (clk),
    .rst_n         (rst_n),
    .block_size    (cfg.block_size),
    .increment     (increment),
    .load          (prepare),
    .load_position (start_position),
    .load_step     (start_step),
    .advance       (forward_valid),
    .position      (forward_position),
    .step          (forward_pitch)
  );

  // Last pair of each window, kept per buffer until its write-back starts.
  // The gates also open during reset, so the reset values land even without
  // a falling reset edge.
  logic [1:0][1:0][POSITION_WIDTH-1:0] handover_position;
  logic [1:0][1:0][POSITION_WIDTH-1:0] handover_pitch;
  logic [1:0]                          handover_clk;

  for (genvar parity = 0; parity < 2; parity++) begin : g_handover
    tdec_clock_gate handover_gate (
      .clk         (clk),
      .enable      ((forward_valid && forward_last && (forward_parity == 1'(parity))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (handover_clk[parity])
    );

    logic [1:0][POSITION_WIDTH-1:0] position;
    logic [1:0][POSITION_WIDTH-1:0] pitch;

    always_ff @(posedge handover_clk[parity] or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        pitch    <= '0;
      end else begin
        position <= forward_position;
        pitch    <= forward_pitch;
      end
    end

    assign handover_position[parity] = position;
    assign handover_pitch[parity]    = pitch;
  end

  tdec_qpp #(
    .REVERSE (1'b1)
  ) qpp_reverse (
    .clk           (clk),
    .rst_n         (rst_n),
    .block_size    (cfg.block_size),
    .increment     (increment),
    .load          (backward[8].first),
    .load_position (handover_position[backward[8].window[0]]),
    .load_step     (handover_pitch[backward[8].window[0]]),
    .advance       (backward[9].valid),
    .position      (reverse_position),
    .step          ()
  );

  // --------------------------------------------------------------------------
  // Read path and forward recursion
  // --------------------------------------------------------------------------

  logic              branch_valid;
  logic              branch_first;
  logic [5:0]        branch_address;
  logic              branch_parity;
  logic [1:0][A-1:0] branch_sysapr;
  logic [1:0][P-1:0] branch_parity_llr;
  metric_t [15:0]    forward_gamma;
  metric_t [7:0]     forward_start;
  metric_t [7:0]     backward_start;
  metric_t [7:0]     alpha;

  tdec_read_path read_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .decoder           (decoder),
    .issue_valid       (forward_valid),
    .issue_step        (forward_step),
    .issue_parity      (forward_parity),
    .issue_position    (forward_position),
    .bank_rd_req       (bank_rd_req),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_data      (bank_rd_data),
    .p2_req            (p2_req),
    .p2_addr           (p2_addr),
    .p2_rdata          (p2_rdata),
    .branch_valid      (branch_valid),
    .branch_first      (branch_first),
    .branch_address    (branch_address),
    .branch_parity     (branch_parity),
    .branch_sysapr     (branch_sysapr),
    .branch_parity_llr (branch_parity_llr)
  );

  tdec_bmu forward_bmu (
    .sysapr0 (branch_sysapr[0]),
    .sysapr1 (branch_sysapr[1]),
    .parity0 (branch_parity_llr[0]),
    .parity1 (branch_parity_llr[1]),
    .gamma   (forward_gamma)
  );

  tdec_acs #(
    .BACKWARD (1'b0)
  ) forward_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (branch_valid),
    .start          (branch_first),
    .init_metrics   (forward_start),
    .gamma          (forward_gamma),
    .source_metrics (alpha),
    .metrics        ()
  );

  // --------------------------------------------------------------------------
  // Window buffers
  // --------------------------------------------------------------------------

  logic [127:0] write_word;
  logic [127:0] read_word;

  assign write_word = 128'({branch_parity_llr[1], branch_sysapr[1], branch_parity_llr[0], branch_sysapr[0], alpha});

  tdec_window_buffer window_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (branch_valid),
    .write_parity  (branch_parity),
    .write_address (branch_address),
    .write_word    (write_word),
    .read_valid    (backward_read.valid),
    .read_parity   (backward_read.window[0]),
    .read_address  (backward_read.address),
    .read_word     (read_word),
    .mem_req       (window_req),
    .mem_we        (window_we),
    .mem_addr      (window_addr),
    .mem_wdata     (window_wdata),
    .mem_rdata     (window_rdata)
  );

  // --------------------------------------------------------------------------
  // Backward recursion
  // --------------------------------------------------------------------------

  metric_t [7:0]  window_alpha;
  logic [A-1:0]   window_sysapr0;
  logic [P-1:0]   window_parity0;
  logic [A-1:0]   window_sysapr1;
  logic [P-1:0]   window_parity1;
  metric_t [15:0] backward_gamma;
  metric_t [7:0]  beta;
  metric_t [7:0]  boundary_metrics;

  assign window_alpha   = read_word[METRIC_BITS-1:0];
  assign window_sysapr0 = read_word[METRIC_BITS +: A];
  assign window_parity0 = read_word[METRIC_BITS + A +: P];
  assign window_sysapr1 = read_word[METRIC_BITS + A + P +: A];
  assign window_parity1 = read_word[METRIC_BITS + 2 * A + P +: P];

  tdec_bmu backward_bmu (
    .sysapr0 (window_sysapr0),
    .sysapr1 (window_sysapr1),
    .parity0 (window_parity0),
    .parity1 (window_parity1),
    .gamma   (backward_gamma)
  );

  // A window's first step takes its start metrics from the state register
  // file, so the register holds the window's boundary metrics for one cycle
  // after its last step.
  tdec_acs #(
    .BACKWARD (1'b1)
  ) backward_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (backward[5].valid),
    .start          (backward[5].first),
    .init_metrics   (backward_start),
    .gamma          (backward_gamma),
    .source_metrics (beta),
    .metrics        (boundary_metrics)
  );

  // --------------------------------------------------------------------------
  // State register file and boundary memories
  // --------------------------------------------------------------------------

  logic             prefetch_write;
  metric_t [7:0]    prefetch_metrics;
  logic             end_write;
  logic             store_request;
  metric_t [7:0]    store_metrics;
  logic [1:0]       hd_req;
  logic [1:0][7:0]  hd_addr;
  logic [1:0][47:0] hd_wdata;
  logic [1:0][47:0] hd_wmask;

  // The ACS register holds a window's boundary metrics for one cycle after
  // its last step, and the boundary store reads them back from the entry in
  // the cycle after.
  assign end_write     = backward[6].valid && backward[6].last;
  assign store_request = end_write && !final_half;

  tdec_state_rf state_rf (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bundles           (bundles),
    .decoder           (decoder),
    .tail_write        (start),
    .tail_metrics      (tail_metrics),
    .prefetch_write    (prefetch_write),
    .prefetch_metrics  (prefetch_metrics),
    .end_write         (end_write),
    .end_epilogue      (backward[6].epilogue),
    .end_metrics       (boundary_metrics),
    .forward_request   (prepare),
    .backward_request  (backward[3].first),
    .backward_epilogue (backward[3].epilogue),
    .store_request     (store_request),
    .forward_start     (forward_start),
    .backward_start    (backward_start),
    .store_metrics     (store_metrics)
  );

  tdec_boundary_control boundary_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .decoder          (decoder),
    .first_iteration  (first_iteration),
    .prefetch_valid   (prefetch_valid),
    .prefetch_window  (prefetch_window),
    .prefetch_write   (prefetch_write),
    .prefetch_metrics (prefetch_metrics),
    .store_valid      (backward[7].valid && backward[7].last && !final_half),
    .store_window     (backward[7].window),
    .store_metrics    (store_metrics),
    .hd_req           (hd_req),
    .hd_addr          (hd_addr),
    .hd_wdata         (hd_wdata),
    .hd_wmask         (hd_wmask),
    .mem_req          (boundary_req),
    .mem_we           (boundary_we),
    .mem_addr         (boundary_addr),
    .mem_wdata        (boundary_wdata),
    .mem_wmask        (boundary_wmask),
    .mem_rdata        (boundary_rdata)
  );

  // --------------------------------------------------------------------------
  // Extrinsic unit and write-back
  // --------------------------------------------------------------------------

  logic                      extrinsic_valid;
  logic [1:0][EXT_WIDTH-1:0] extrinsic;
  logic [1:0]                hard;

  tdec_extrinsic extrinsic_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (backward[5].valid),
    .alpha      (window_alpha),
    .beta       (beta),
    .gamma      (backward_gamma),
    .sysapr0    (window_sysapr0),
    .sysapr1    (window_sysapr1),
    .scale      (cfg.scale),
    .out_valid  (extrinsic_valid),
    .extrinsic0 (extrinsic[0]),
    .extrinsic1 (extrinsic[1]),
    .hard0      (hard[0]),
    .hard1      (hard[1])
  );

  tdec_write_back write_back (
    .valid        (backward[9].valid),
    .ext_enable   (backward[9].ext),
    .final_half   (final_half),
    .position     (reverse_position),
    .extrinsic    (extrinsic),
    .hard         (hard),
    .bank_wr_req  (bank_wr_req),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_wr_mask (bank_wr_mask),
    .hd_req       (hd_req),
    .hd_addr      (hd_addr),
    .hd_wdata     (hd_wdata),
    .hd_wmask     (hd_wmask)
  );

endmodule
