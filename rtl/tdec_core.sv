// ============================================================================
// tdec_core.sv
// Load, decode and output around the thirteen memories
// ============================================================================

module tdec_core import tdec_pkg::*; (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          llr_abort_n,
  input  config_t       cfg,
  input  logic          cfg_valid,
  input  bundle_t [5:0] bundles,
  input  logic          start,
  output logic          block_done,
  input  logic          fifo_valid,
  input  logic [48:0]   fifo_data,
  output logic          fifo_ready,
  output logic          hd_tvalid,
  input  logic          hd_tready,
  output logic [31:0]   hd_tdata,
  output logic          hd_tlast,
  output logic          hd_tuser,
  input  bist_cmd_t     bist_cmd,
  output logic [12:0]   bist_not_zero,
  output logic [12:0]   bist_not_one
);

  // --------------------------------------------------------------------------
  // Block configuration
  // --------------------------------------------------------------------------

  // The configuration registers sit in the operation front end at the west
  // edge. A copy is taken at the load so that no core path starts there. The
  // copy is first read in the cycle after the load is accepted, and only
  // cfg_valid is sampled in the load cycle itself. The bundle copy resets to
  // the standard program, so its fixed bits need no flops. The gate also
  // opens during reset, so the reset value lands even without a falling
  // reset edge.
  config_t       block_cfg;
  bundle_t [5:0] block_bundles;
  logic          block_clk;

  tdec_clock_gate block_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cfg     <= '0;
      block_bundles <= STANDARD_PROGRAM;
    end else begin
      block_cfg     <= cfg;
      block_bundles <= bundles;
    end
  end

  // --------------------------------------------------------------------------
  // Block sequence: load, decode, output
  // --------------------------------------------------------------------------

  logic               load_done;
  logic               load_error;
  logic               decode_done;
  metric_t [1:0][7:0] tail_metrics;

  // Load clients
  logic [5:0]       load_bank_wr_req;
  logic [5:0][9:0]  load_bank_wr_addr;
  logic [5:0][31:0] load_bank_wr_data;
  logic [5:0][31:0] load_bank_wr_mask;
  logic             load_p2_req;
  logic             load_p2_we;
  logic [9:0]       load_p2_addr;
  logic [63:0]      load_p2_wdata;
  logic [63:0]      load_p2_wmask;

  tdec_llr_load llr_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .llr_abort_n  (llr_abort_n),
    .cfg          (block_cfg),
    .cfg_valid    (cfg_valid),
    .start        (start),
    .done         (load_done),
    .error        (load_error),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .tail_metrics (tail_metrics),
    .bank_wr_req  (load_bank_wr_req),
    .bank_wr_addr (load_bank_wr_addr),
    .bank_wr_data (load_bank_wr_data),
    .bank_wr_mask (load_bank_wr_mask),
    .p2_req       (load_p2_req),
    .p2_we        (load_p2_we),
    .p2_addr      (load_p2_addr),
    .p2_wdata     (load_p2_wdata),
    .p2_wmask     (load_p2_wmask)
  );

  // Decoder clients
  logic [5:0]       bank_rd_req;
  logic [5:0][9:0]  bank_rd_addr;
  logic [5:0][31:0] bank_rd_data;
  logic [5:0]       decode_bank_wr_req;
  logic [5:0][9:0]  decode_bank_wr_addr;
  logic [5:0][31:0] decode_bank_wr_data;
  logic [5:0][31:0] decode_bank_wr_mask;
  logic             decode_p2_req;
  logic [9:0]       decode_p2_addr;
  logic [63:0]      p2_rdata;
  logic [3:0]       window_req;
  logic [3:0]       window_we;
  logic [3:0][5:0]  window_addr;
  logic [3:0][63:0] window_wdata;
  logic [3:0][63:0] window_rdata;
  logic [1:0]       decode_boundary_req;
  logic [1:0]       decode_boundary_we;
  logic [1:0][7:0]  decode_boundary_addr;
  logic [1:0][47:0] decode_boundary_wdata;
  logic [1:0][47:0] decode_boundary_wmask;
  logic [1:0][47:0] boundary_rdata;

  tdec_decoder decode (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg            (block_cfg),
    .bundles        (block_bundles),
    .start          (load_done),
    .done           (decode_done),
    .tail_metrics   (tail_metrics),
    .bank_rd_req    (bank_rd_req),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .bank_wr_req    (decode_bank_wr_req),
    .bank_wr_addr   (decode_bank_wr_addr),
    .bank_wr_data   (decode_bank_wr_data),
    .bank_wr_mask   (decode_bank_wr_mask),
    .p2_req         (decode_p2_req),
    .p2_addr        (decode_p2_addr),
    .p2_rdata       (p2_rdata),
    .window_req     (window_req),
    .window_we      (window_we),
    .window_addr    (window_addr),
    .window_wdata   (window_wdata),
    .window_rdata   (window_rdata),
    .boundary_req   (decode_boundary_req),
    .boundary_we    (decode_boundary_we),
    .boundary_addr  (decode_boundary_addr),
    .boundary_wdata (decode_boundary_wdata),
    .boundary_wmask (decode_boundary_wmask),
    .boundary_rdata (boundary_rdata)
  );

  // Output client
  logic [1:0]      output_req;
  logic [1:0][7:0] output_addr;

  tdec_hd_output hd_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .block_size (block_cfg.block_size),
    .start      (decode_done),
    .send_error (load_error),
    .done       (block_done),
    .mem_req    (output_req),
    .mem_addr   (output_addr),
    .mem_rdata  (boundary_rdata),
    .hd_tvalid  (hd_tvalid),
    .hd_tready  (hd_tready),
    .hd_tdata   (hd_tdata),
    .hd_tlast   (hd_tlast),
    .hd_tuser   (hd_tuser)
  );

  // --------------------------------------------------------------------------
  // Client merge
  // --------------------------------------------------------------------------

  // Every client holds its requests at zero while another phase owns a memory
  logic [5:0]       bank_wr_req;
  logic [5:0][9:0]  bank_wr_addr;
  logic [5:0][31:0] bank_wr_data;
  logic [5:0][31:0] bank_wr_mask;
  logic             p2_req;
  logic [9:0]       p2_addr;
  logic [1:0]       boundary_req;
  logic [1:0][7:0]  boundary_addr;

  assign bank_wr_req   = load_bank_wr_req | decode_bank_wr_req;
  assign bank_wr_addr  = load_bank_wr_addr | decode_bank_wr_addr;
  assign bank_wr_data  = load_bank_wr_data | decode_bank_wr_data;
  assign bank_wr_mask  = load_bank_wr_mask | decode_bank_wr_mask;
  assign p2_req        = load_p2_req | decode_p2_req;
  assign p2_addr       = load_p2_addr | decode_p2_addr;
  assign boundary_req  = decode_boundary_req | output_req;
  assign boundary_addr = decode_boundary_addr | output_addr;

  // --------------------------------------------------------------------------
  // Extrinsic banks, even positions in E, odd positions in O
  // --------------------------------------------------------------------------

  tdec_sram_2p_1024x32 E0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[0]),
    .rd_addr       (bank_rd_addr[0]),
    .rd_data       (bank_rd_data[0]),
    .wr_req        (bank_wr_req[0]),
    .wr_addr       (bank_wr_addr[0]),
    .wr_data       (bank_wr_data[0]),
    .wr_mask       (bank_wr_mask[0]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[0]),
    .bist_not_one  (bist_not_one[0])
  );

  tdec_sram_2p_1024x32 E1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[1]),
    .rd_addr       (bank_rd_addr[1]),
    .rd_data       (bank_rd_data[1]),
    .wr_req        (bank_wr_req[1]),
    .wr_addr       (bank_wr_addr[1]),
    .wr_data       (bank_wr_data[1]),
    .wr_mask       (bank_wr_mask[1]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[1]),
    .bist_not_one  (bist_not_one[1])
  );

  tdec_sram_2p_1024x32 E2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[2]),
    .rd_addr       (bank_rd_addr[2]),
    .rd_data       (bank_rd_data[2]),
    .wr_req        (bank_wr_req[2]),
    .wr_addr       (bank_wr_addr[2]),
    .wr_data       (bank_wr_data[2]),
    .wr_mask       (bank_wr_mask[2]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[2]),
    .bist_not_one  (bist_not_one[2])
  );

  tdec_sram_2p_1024x32 O0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[3]),
    .rd_addr       (bank_rd_addr[3]),
    .rd_data       (bank_rd_data[3]),
    .wr_req        (bank_wr_req[3]),
    .wr_addr       (bank_wr_addr[3]),
    .wr_data       (bank_wr_data[3]),
    .wr_mask       (bank_wr_mask[3]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[3]),
    .bist_not_one  (bist_not_one[3])
  );

  tdec_sram_2p_1024x32 O1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[4]),
    .rd_addr       (bank_rd_addr[4]),
    .rd_data       (bank_rd_data[4]),
    .wr_req        (bank_wr_req[4]),
    .wr_addr       (bank_wr_addr[4]),
    .wr_data       (bank_wr_data[4]),
    .wr_mask       (bank_wr_mask[4]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[4]),
    .bist_not_one  (bist_not_one[4])
  );

  tdec_sram_2p_1024x32 O2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (bank_rd_req[5]),
    .rd_addr       (bank_rd_addr[5]),
    .rd_data       (bank_rd_data[5]),
    .wr_req        (bank_wr_req[5]),
    .wr_addr       (bank_wr_addr[5]),
    .wr_data       (bank_wr_data[5]),
    .wr_mask       (bank_wr_mask[5]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[5]),
    .bist_not_one  (bist_not_one[5])
  );

  // --------------------------------------------------------------------------
  // Second-parity memory
  // --------------------------------------------------------------------------

  tdec_sram_1p_1024x64 P (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (p2_req),
    .we            (load_p2_we),
    .addr          (p2_addr),
    .wdata         (load_p2_wdata),
    .wmask         (load_p2_wmask),
    .rdata         (p2_rdata),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[6]),
    .bist_not_one  (bist_not_one[6])
  );

  // --------------------------------------------------------------------------
  // Window buffers, W0 W1 ping and W2 W3 pong
  // --------------------------------------------------------------------------

  tdec_sram_1p_64x64 W0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (window_req[0]),
    .we            (window_we[0]),
    .addr          (window_addr[0]),
    .wdata         (window_wdata[0]),
    .wmask         ({64{1'b1}}),
    .rdata         (window_rdata[0]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[7]),
    .bist_not_one  (bist_not_one[7])
  );

  tdec_sram_1p_64x64 W1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (window_req[1]),
    .we            (window_we[1]),
    .addr          (window_addr[1]),
    .wdata         (window_wdata[1]),
    .wmask         ({64{1'b1}}),
    .rdata         (window_rdata[1]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[8]),
    .bist_not_one  (bist_not_one[8])
  );

  tdec_sram_1p_64x64 W2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (window_req[2]),
    .we            (window_we[2]),
    .addr          (window_addr[2]),
    .wdata         (window_wdata[2]),
    .wmask         ({64{1'b1}}),
    .rdata         (window_rdata[2]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[9]),
    .bist_not_one  (bist_not_one[9])
  );

  tdec_sram_1p_64x64 W3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (window_req[3]),
    .we            (window_we[3]),
    .addr          (window_addr[3]),
    .wdata         (window_wdata[3]),
    .wmask         ({64{1'b1}}),
    .rdata         (window_rdata[3]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[10]),
    .bist_not_one  (bist_not_one[10])
  );

  // --------------------------------------------------------------------------
  // Boundary memories, hard decisions in the final half-iteration
  // --------------------------------------------------------------------------

  tdec_sram_1p_256x48 B0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (boundary_req[0]),
    .we            (decode_boundary_we[0]),
    .addr          (boundary_addr[0]),
    .wdata         (decode_boundary_wdata[0]),
    .wmask         (decode_boundary_wmask[0]),
    .rdata         (boundary_rdata[0]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[11]),
    .bist_not_one  (bist_not_one[11])
  );

  tdec_sram_1p_256x48 B1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (boundary_req[1]),
    .we            (decode_boundary_we[1]),
    .addr          (boundary_addr[1]),
    .wdata         (decode_boundary_wdata[1]),
    .wmask         (decode_boundary_wmask[1]),
    .rdata         (boundary_rdata[1]),
    .bist_en       (bist_cmd.en),
    .bist_req      (bist_cmd.req),
    .bist_we       (bist_cmd.we),
    .bist_addr     (bist_cmd.addr),
    .bist_data     (bist_cmd.data),
    .bist_not_zero (bist_not_zero[12]),
    .bist_not_one  (bist_not_one[12])
  );

endmodule
