// ============================================================================
// tdec_tb_demapper.sv
// Demapper model on the LLR stream
// ============================================================================
`timescale 1ns / 1ps

module tdec_tb_demapper
  import tdec_tb_pkg::*;
(
  input  logic        llr_clk,
  input  logic        llr_tready,
  output logic        llr_tvalid,
  output logic [47:0] llr_tdata,
  output logic        llr_tlast
);

  logic [48:0] beats[$];
  int          gap_percent = 0;
  realtime     drive_delay = 3.0;
  int          accepted    = 0;

  // Block queueing
  function automatic void push_block(input int block);
    for (int i = 0; i < llr_count(block); i++)
      beats.push_back(llr_beat(block, i));
  endfunction

  function automatic void push_early_tlast(input int block, input int count);
    for (int i = 0; i < count; i++)
      beats.push_back({i == count - 1, llr_beat(block, i)[47:0]});
  endfunction

  // The block's last beat loses its tlast, which then closes a few more beats.
  function automatic void push_late_tlast(input int block, input int extra);
    int n;
    n = llr_count(block);
    for (int i = 0; i < n; i++)
      beats.push_back({1'b0, llr_beat(block, i)[47:0]});
    for (int i = 0; i < extra; i++)
      beats.push_back({i == extra - 1, llr_beat(block, i)[47:0]});
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && !llr_tvalid;
  endfunction

  // Driver
  // A beat once offered stays on the port until it is accepted, through any reset.
  initial begin
    bit transferred;
    llr_tvalid = 1'b0;
    llr_tdata  = '0;
    llr_tlast  = 1'b0;
    forever begin
      @(posedge llr_clk);
      transferred = llr_tvalid && llr_tready;
      #(drive_delay);
      if (transferred) begin
        void'(beats.pop_front());
        accepted++;
        llr_tvalid = 1'b0;
        llr_tdata  = '0;
        llr_tlast  = 1'b0;
      end
      if (!llr_tvalid && beats.size() > 0 && !chance(gap_percent)) begin
        llr_tvalid = 1'b1;
        {llr_tlast, llr_tdata} = beats[0];
      end
    end
  end

endmodule
