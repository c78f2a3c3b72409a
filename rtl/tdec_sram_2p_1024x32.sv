// ============================================================================
// tdec_sram_2p_1024x32.sv
// Two-port 1024x32 extrinsic bank with BIST compare
// ============================================================================

module tdec_sram_2p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_req,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_req,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_not_zero,
  output logic        bist_not_one
);

  localparam int DATA_WIDTH = 32;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                  read_request;
  logic [9:0]            read_address;
  logic                  write_request;
  logic [9:0]            write_address;
  logic [DATA_WIDTH-1:0] write_data;
  logic [DATA_WIDTH-1:0] write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request  <= 1'b0;
      write_request <= 1'b0;
    end else begin
      read_request  <= rd_req;
      write_request <= wr_req;
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= rd_addr;
    write_address <= wr_addr;
    write_data    <= wr_data;
    write_mask    <= wr_mask;
  end

  // BIST inputs
  logic       bist_enable;
  logic       bist_request;
  logic       bist_write;
  logic [9:0] bist_address;
  logic       bist_background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable     <= 1'b0;
      bist_request    <= 1'b0;
      bist_write      <= 1'b0;
      bist_address    <= '0;
      bist_background <= 1'b0;
    end else begin
      bist_enable     <= bist_en;
      bist_request    <= bist_req;
      bist_write      <= bist_we;
      bist_address    <= bist_addr;
      bist_background <= bist_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macro, port A reads and takes BIST, port B writes
  // --------------------------------------------------------------------------

  logic [DATA_WIDTH-1:0] macro_read_data;
  logic [DATA_WIDTH-1:0] unused_port_b_data;

  RM_IHPSG13_2P_1024x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (read_request),
    .A_WEN       (1'b0),
    .A_REN       (read_request),
    .A_ADDR      (read_address),
    .A_DIN       ({DATA_WIDTH{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({DATA_WIDTH{1'b0}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_request),
    .A_BIST_WEN  (bist_request & bist_write),
    .A_BIST_REN  (bist_request & ~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({DATA_WIDTH{bist_background}}),
    .A_BIST_BM   ({DATA_WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_request),
    .B_WEN       (write_request),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_data),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  ({DATA_WIDTH{1'b0}}),
    .B_BIST_BM   ({DATA_WIDTH{1'b0}})
  );

  // --------------------------------------------------------------------------
  // Output capture
  // --------------------------------------------------------------------------

  logic macro_read;
  logic bist_read;
  logic capture_pending;
  logic bist_capture_pending;

  assign bist_read  = bist_request & ~bist_write;
  assign macro_read = bist_enable ? bist_read : read_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending      <= 1'b0;
      bist_capture_pending <= 1'b0;
    end else begin
      capture_pending      <= macro_read;
      bist_capture_pending <= bist_enable & bist_read;
    end
  end

  // The gate also opens during reset, so the reset value lands even without
  // a falling reset edge.
  logic capture_clk;

  tdec_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  // Every March read expects a solid background, so the wrapper reports
  // whether the word is solid and the controller holds the expected value.
  // A local expected bit would be merged by synthesis into one register
  // that reaches all 13 wrappers within one cycle.
  logic compare_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      bist_not_zero   <= 1'b0;
      bist_not_one    <= 1'b0;
    end else begin
      compare_pending <= bist_capture_pending;
      bist_not_zero   <= compare_pending & (|rd_data);
      bist_not_one    <= compare_pending & ~(&rd_data);
    end
  end

endmodule
