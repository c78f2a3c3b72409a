// ============================================================================
// harness_tail.sv
// LLR load tail metrics as the register file reads them
// ============================================================================

// LLR load as the state register file uses it: tail_metrics[0] is read only
// in the cycle of done (tail_write), tail_metrics[1] one cycle later
module harness_tail import tdec_pkg::*; (
  input logic clk, input logic rst_n, input logic scan_en, input logic llr_abort_n,
  input config_t cfg, input logic cfg_valid, input logic start,
  input logic fifo_valid, input logic [48:0] fifo_data,
  output logic done, output logic error, output logic fifo_ready,
  output metric_t [7:0] used_first, output metric_t [7:0] second,
  output logic [5:0] bank_wr_req, output logic [5:0][9:0] bank_wr_addr,
  output logic [5:0][31:0] bank_wr_data, output logic [5:0][31:0] bank_wr_mask,
  output logic p2_req, output logic p2_we, output logic [9:0] p2_addr,
  output logic [63:0] p2_wdata, output logic [63:0] p2_wmask);
  metric_t [1:0][7:0] tail_metrics;
  tdec_llr_load load (.*);
  assign used_first = done ? tail_metrics[0] : '0;
  assign second     = tail_metrics[1];
endmodule
