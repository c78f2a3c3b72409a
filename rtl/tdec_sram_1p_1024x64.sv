// ============================================================================
// tdec_sram_1p_1024x64.sv
// Single-port 1024x64 memory with BIST compare
// ============================================================================

module tdec_sram_1p_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_not_zero,
  output logic        bist_not_one
);

  localparam int ADDRESS_WIDTH = 10;
  localparam int DATA_WIDTH    = 64;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                     request;
  logic                     write_enable;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [DATA_WIDTH-1:0]    write_data;
  logic [DATA_WIDTH-1:0]    write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      request      <= req;
      write_enable <= we;
    end
  end

  always_ff @(posedge clk) begin
    address    <= addr;
    write_data <= wdata;
    write_mask <= wmask;
  end

  // BIST inputs
  logic                     bist_enable;
  logic                     bist_request;
  logic                     bist_write;
  logic [ADDRESS_WIDTH-1:0] bist_address;
  logic                     bist_background;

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
      bist_address    <= bist_addr[ADDRESS_WIDTH-1:0];
      bist_background <= bist_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [DATA_WIDTH-1:0] macro_read_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (request),
    .A_WEN       (request & write_enable),
    .A_REN       (request & ~write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_request),
    .A_BIST_WEN  (bist_request & bist_write),
    .A_BIST_REN  (bist_request & ~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({DATA_WIDTH{bist_background}}),
    .A_BIST_BM   ({DATA_WIDTH{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Output capture
  // --------------------------------------------------------------------------

  logic macro_read;
  logic bist_read;
  logic capture_pending;
  logic bist_capture_pending;

  assign bist_read  = bist_request & ~bist_write;
  assign macro_read = bist_enable ? bist_read : request & ~write_enable;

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
      rdata <= '0;
    end else begin
      rdata <= macro_read_data;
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
      bist_not_zero   <= compare_pending & (|rdata);
      bist_not_one    <= compare_pending & ~(&rdata);
    end
  end

endmodule
