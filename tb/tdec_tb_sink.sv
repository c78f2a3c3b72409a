// ============================================================================
// tdec_tb_sink.sv
// CRC and HARQ block model on the hard-decision stream
// ============================================================================
`timescale 1ns / 1ps

module tdec_tb_sink
  import tdec_tb_pkg::*;
(
  input  logic clk,
  input  logic hd_tvalid,
  output logic hd_tready
);

  int      ready_percent = 100;
  int      stall_at_beat = -1;
  int      stall_cycles  = 0;
  realtime drive_delay   = 2.0;
  int      beats         = 0;
  int      stall_left    = 0;

  // Long stall once the given beat count is reached, random back-pressure otherwise
  initial begin
    bit transferred;
    hd_tready = 1'b1;
    forever begin
      @(posedge clk);
      transferred = hd_tvalid && hd_tready;
      if (transferred)
        beats++;
      #(drive_delay);
      if (stall_at_beat >= 0 && beats >= stall_at_beat) begin
        stall_left    = stall_cycles;
        stall_at_beat = -1;
      end
      if (stall_left > 0) begin
        stall_left--;
        hd_tready = 1'b0;
      end else begin
        hd_tready = chance(ready_percent);
      end
    end
  end

endmodule
