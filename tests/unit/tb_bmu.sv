// ============================================================================
// tb_bmu.sv
// Unit testbench of the branch-metric unit
// ============================================================================

module tb_bmu;
  import tdec_pkg::*;
  import tb_trellis_pkg::branch_gamma;
  import tb_trellis_pkg::signed_bits;

  logic signed [SYSAPR_WIDTH-1:0] sysapr0;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1;
  logic signed [PARITY_WIDTH-1:0] parity0;
  logic signed [PARITY_WIDTH-1:0] parity1;
  metric_t [15:0]                 gamma;

  tdec_bmu dut (
    .sysapr0 (sysapr0),
    .sysapr1 (sysapr1),
    .parity0 (parity0),
    .parity1 (parity1),
    .gamma   (gamma)
  );

  int errors = 0;
  int expected;

  initial begin
    for (int n = 0; n < 200000; n++) begin
      sysapr0 = SYSAPR_WIDTH'($urandom);
      sysapr1 = SYSAPR_WIDTH'($urandom);
      parity0 = PARITY_WIDTH'($urandom);
      parity1 = PARITY_WIDTH'($urandom);
      if (n < 4) begin
        sysapr0 = (n % 2 == 0) ? -(1 <<< (SYSAPR_WIDTH - 1)) : (1 <<< (SYSAPR_WIDTH - 1)) - 1;
        sysapr1 = sysapr0;
        parity0 = (n / 2 == 0) ? -(1 <<< (PARITY_WIDTH - 1)) : (1 <<< (PARITY_WIDTH - 1)) - 1;
        parity1 = parity0;
      end
      #1;
      for (int i = 0; i < 16; i++) begin
        expected = branch_gamma(i, int'(sysapr0), int'(parity0), int'(sysapr1), int'(parity1));
        if (signed_bits(int'(gamma[i]), W) != expected) begin
          errors++;
          if (errors < 10) $display("MISMATCH gamma[%0d] = %0d, expected %0d", i, signed_bits(int'(gamma[i]), W), expected);
        end
      end
    end
    if (errors == 0) $display("PASS tb_bmu");
    else $fatal(1, "FAIL tb_bmu: %0d mismatches", errors);
    $finish;
  end

endmodule
