// ============================================================================
// harness_tail_sync.sv
// Tail metrics behind the core reset synchronizer
// ============================================================================

// LLR load as tdec places it in functional operation, where test_mode and
// scan_en are 0. Its reset is then the output of the core reset synchronizer,
// which changes only on clk edges, and its clock passes the root gate, whose
// enable holds ~core_rst_n. The other terms of that enable, and every other
// input of the unit, are free. Scan shift is not covered.
module harness_tail_sync import tdec_pkg::*; (
  input logic clk, input logic rst_n, input logic root_enable, input logic llr_abort_n,
  input config_t cfg, input logic cfg_valid, input logic start,
  input logic fifo_valid, input logic [48:0] fifo_data,
  output logic done, output logic error, output logic fifo_ready,
  output metric_t [7:0] used_first, output metric_t [7:0] second,
  output logic [5:0] bank_wr_req, output logic [5:0][9:0] bank_wr_addr,
  output logic [5:0][31:0] bank_wr_data, output logic [5:0][31:0] bank_wr_mask,
  output logic p2_req, output logic p2_we, output logic [9:0] p2_addr,
  output logic [63:0] p2_wdata, output logic [63:0] p2_wmask);
  logic core_rst_n;
  logic core_clk;
  metric_t [1:0][7:0] tail_metrics;

  // Reset and clock as in tdec
  tdec_reset_sync core_reset_sync (.clk(clk), .test_mode(1'b0), .raw_rst_n(rst_n), .rst_n(core_rst_n));
  tdec_clock_gate root_gate (.clk(clk), .enable(root_enable | ~core_rst_n), .test_enable(1'b0), .gated_clk(core_clk));

  // Readers as in harness_tail
  tdec_llr_load load (.clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0), .*);
  assign used_first = done ? tail_metrics[0] : '0;
  assign second     = tail_metrics[1];
endmodule
