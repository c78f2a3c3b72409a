// ============================================================================
// tb_tail_metrics.sv
// Unit testbench of the tail metrics
// ============================================================================

module tb_tail_metrics;
  import tdec_pkg::*;
  import tb_trellis_pkg::*;

  logic [47:0]   tail_beat;
  metric_t [7:0] metrics;

  tdec_tail_metrics dut (
    .tail_beat (tail_beat),
    .metrics   (metrics)
  );

  int errors = 0;
  int metric [8];
  int earlier [8];

  function automatic int llr(input int t, input int offset);
    return signed_bits(int'(tail_beat[16 * t + 8 * offset +: 8]), 8);
  endfunction

  initial begin
    for (int n = 0; n < 100000; n++) begin
      tail_beat = {$urandom, $urandom};
      if (n < 4) tail_beat = (n == 0) ? 48'h808080808080 : (n == 1) ? 48'h7f7f7f7f7f7f : (n == 2) ? 48'h7f807f807f80 : 48'h807f807f807f;
      #1;
      for (int s = 0; s < 8; s++) metric[s] = (s == 0) ? 0 : -D;
      for (int t = 2; t >= 0; t--) begin
        for (int s = 0; s < 8; s++) begin
          int u;
          int z;
          u = ((s >> 1) & 1) ^ (s & 1);
          z = ((s >> 2) & 1) ^ (s & 1);
          earlier[s] = metric[s >> 1] + (u ? 0 : saturate(llr(t, 0), A)) + (z ? 0 : saturate(llr(t, 1), P));
        end
        metric = earlier;
      end
      for (int s = 0; s < 8; s++) begin
        if (signed_bits(int'(metrics[s]), W) != metric[s]) begin
          errors++;
          if (errors < 10) $display("MISMATCH beat %h state %0d: %0d, expected %0d", tail_beat, s, signed_bits(int'(metrics[s]), W), metric[s]);
        end
      end
    end
    if (errors == 0) $display("PASS tb_tail_metrics");
    else $fatal(1, "FAIL tb_tail_metrics: %0d mismatches", errors);
    $finish;
  end

endmodule
