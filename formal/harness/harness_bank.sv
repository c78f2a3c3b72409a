// ============================================================================
// harness_bank.sv
// Extrinsic bank capture as the read path uses it
// ============================================================================

// Extrinsic bank with the macro cut out. The read path takes rd_data three
// edges after rd_req, and reads never overlap BIST, which holds off blocks.
(* blackbox *)
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [9:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [9:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [9:0] B_ADDR, input [31:0] B_DIN, input B_DLY,
  output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN,
  input B_BIST_WEN, input B_BIST_REN, input [9:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
endmodule

module harness_bank (
  input logic clk, input logic rst_n, input logic scan_en,
  input logic read, input logic [9:0] rd_addr,
  input logic wr_req, input logic [9:0] wr_addr, input logic [31:0] wr_data, input logic [31:0] wr_mask,
  input logic bist, input logic bist_req, input logic bist_we, input logic [9:0] bist_addr, input logic bist_data,
  output logic [31:0] used_data, output logic bist_not_zero, output logic bist_not_one);
  logic rd_req, bist_en;
  logic [2:0] read_history, bist_history;
  logic [31:0] rd_data;
  assign rd_req  = read && !bist && (bist_history == '0);
  assign bist_en = bist && !read && (read_history == '0);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin read_history <= '0; bist_history <= '0; end
    else begin read_history <= {read_history[1:0], rd_req}; bist_history <= {bist_history[1:0], bist_en}; end
  tdec_sram_2p_1024x32 bank (.*);
  assign used_data = read_history[2] ? rd_data : '0;
endmodule
