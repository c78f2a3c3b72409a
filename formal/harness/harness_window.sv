// ============================================================================
// harness_window.sv
// Window buffer as the decoder reads it
// ============================================================================

// Window buffer as the decoder uses it: read_word is taken only five edges
// after a read request (backward[5].valid)
module harness_window (
  input  logic clk, input logic rst_n,
  input  logic write_valid, input logic write_parity, input logic [5:0] write_address, input logic [127:0] write_word,
  input  logic read_valid, input logic read_parity, input logic [5:0] read_address,
  input  logic [3:0][63:0] mem_rdata,
  output logic [127:0] used_word, output logic [3:0] mem_req, output logic [3:0] mem_we,
  output logic [3:0][5:0] mem_addr, output logic [3:0][63:0] mem_wdata);
  logic [127:0] read_word;
  logic [4:0] valid_history;
  tdec_window_buffer buffer (.*);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_history <= '0; else valid_history <= {valid_history[3:0], read_valid};
  assign used_word = valid_history[4] ? read_word : '0;
endmodule
