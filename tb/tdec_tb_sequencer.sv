// ============================================================================
// tdec_tb_sequencer.sv
// Baseband sequencer model on the operation stream
// ============================================================================
`timescale 1ns / 1ps

module tdec_tb_sequencer
  import tdec_tb_pkg::*;
(
  input  logic        clk,
  input  logic        op_ready,
  output logic        op_valid,
  output logic [63:0] op_data
);

  logic [63:0] words[$];
  int          gap_percent = 0;
  bit          hold        = 0;
  realtime     drive_delay = 2.0;
  int          accepted    = 0;

  function automatic void push(input logic [63:0] word);
    words.push_back(word);
  endfunction

  function automatic void push_block(input int block);
    words.push_back(config_word(block));
    words.push_back(load_word());
  endfunction

  function automatic bit idle();
    return words.size() == 0 && !op_valid;
  endfunction

  // Driver
  // A word once offered stays on the port until it is accepted, reset or not.
  initial begin
    bit transferred;
    op_valid = 1'b0;
    op_data  = '0;
    forever begin
      @(posedge clk);
      transferred = op_valid && op_ready;
      #(drive_delay);
      if (transferred) begin
        void'(words.pop_front());
        accepted++;
        op_valid = 1'b0;
        op_data  = '0;
      end
      if (!op_valid && words.size() > 0 && !hold && !chance(gap_percent)) begin
        op_valid = 1'b1;
        op_data  = words[0];
      end
    end
  end

endmodule
