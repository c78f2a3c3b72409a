// ============================================================================
// tb_extrinsic.sv
// Unit testbench of the extrinsic unit
// ============================================================================

module tb_extrinsic;
  import tdec_pkg::*;
  import tb_trellis_pkg::*;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           in_valid = 1'b0;
  metric_t [7:0]                  alpha = '0;
  metric_t [7:0]                  beta = '0;
  metric_t [15:0]                 gamma;
  logic signed [SYSAPR_WIDTH-1:0] sysapr0 = '0;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1 = '0;
  logic signed [PARITY_WIDTH-1:0] parity0 = '0;
  logic signed [PARITY_WIDTH-1:0] parity1 = '0;
  logic [3:0]                     scale = '0;
  logic                           out_valid;
  logic signed [7:0]              extrinsic0;
  logic signed [7:0]              extrinsic1;
  logic                           hard0;
  logic                           hard1;

  always #5 clk = !clk;

  tdec_bmu bmu (
    .sysapr0 (sysapr0),
    .sysapr1 (sysapr1),
    .parity0 (parity0),
    .parity1 (parity1),
    .gamma   (gamma)
  );

  tdec_extrinsic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .alpha      (alpha),
    .beta       (beta),
    .gamma      (gamma),
    .sysapr0    (sysapr0),
    .sysapr1    (sysapr1),
    .scale      (scale),
    .out_valid  (out_valid),
    .extrinsic0 (extrinsic0),
    .extrinsic1 (extrinsic1),
    .hard0      (hard0),
    .hard1      (hard1)
  );

  // Expected {valid, ext0, ext1, hard0, hard1} by cycle
  int expected_valid [$];
  int expected_value [$];
  int errors = 0;
  int checks = 0;

  function automatic int floor_scale(input int value, input int factor);
    return (value * factor) >>> 4;
  endfunction

  // Exact reference from unwrapped metrics
  function automatic int reference(input int alpha_exact [8], input int beta_exact [8], input int gamma_exact [16], input int a0, input int a1, input int factor);
    int best [4];
    int l0;
    int l1;
    int e0;
    int e1;
    for (int u = 0; u < 4; u++) best[u] = -1000000000;
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 4; u++) begin
        int lambda;
        lambda = alpha_exact[s] + gamma_exact[branch_index(s, u >> 1, u & 1)] + beta_exact[branch_end(s, u >> 1, u & 1)];
        if (lambda > best[u]) best[u] = lambda;
      end
    end
    l0 = ((best[0] > best[1]) ? best[0] : best[1]) - ((best[2] > best[3]) ? best[2] : best[3]);
    l1 = ((best[0] > best[2]) ? best[0] : best[2]) - ((best[1] > best[3]) ? best[1] : best[3]);
    e0 = saturate(floor_scale(l0 - a0, factor), 8);
    e1 = saturate(floor_scale(l1 - a1, factor), 8);
    return ((e0 & 255) << 10) | ((e1 & 255) << 2) | ((l0 < 0) << 1) | (l1 < 0);
  endfunction

  int alpha_exact [8];
  int beta_exact  [8];
  int gamma_exact [16];
  int range;
  int offset;
  int actual;
  int cycle = 0;

  initial begin
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int n = 0; n < 300000; n++) begin
      // Spreads up to the specification's bound of 3D, with random offsets
      range = (n % 4 == 0) ? 3 * D + 1 : (n % 4 == 1) ? 2 * D : (n % 4 == 2) ? 40 : 8;
      offset = int'($urandom % 100000) - 50000;
      for (int s = 0; s < 8; s++) begin
        alpha_exact[s] = offset + int'($urandom % range);
        alpha[s] = metric_t'(alpha_exact[s]);
      end
      offset = int'($urandom % 100000) - 50000;
      for (int s = 0; s < 8; s++) begin
        beta_exact[s] = offset + int'($urandom % range);
        beta[s] = metric_t'(beta_exact[s]);
      end
      sysapr0 = SYSAPR_WIDTH'($urandom);
      sysapr1 = SYSAPR_WIDTH'($urandom);
      parity0 = PARITY_WIDTH'($urandom);
      parity1 = PARITY_WIDTH'($urandom);
      if (n % 5 == 0) begin
        sysapr0 = ($urandom % 2) ? 7'sd63 : -7'sd64;
        sysapr1 = ($urandom % 2) ? 7'sd63 : -7'sd64;
        parity0 = ($urandom % 2) ? 6'sd31 : -6'sd32;
        parity1 = ($urandom % 2) ? 6'sd31 : -6'sd32;
      end
      // Scale is static configuration, changed only with the pipeline empty
      if (n % 1000 == 0) scale = (n == 0) ? 4'hf : 4'($urandom);
      in_valid = ($urandom % 4 != 0) && (n % 1000 < 997);
      for (int i = 0; i < 16; i++) begin
        gamma_exact[i] = branch_gamma(i, int'(sysapr0), int'(parity0), int'(sysapr1), int'(parity1));
      end
      expected_valid.push_back(int'(in_valid));
      expected_value.push_back(reference(alpha_exact, beta_exact, gamma_exact, int'(sysapr0), int'(sysapr1), int'(scale)));

      @(posedge clk);
      #1;
      cycle++;

      // Four stages from in_valid to out_valid
      if (cycle >= 4) begin
        int valid;
        int value;
        valid = expected_valid.pop_front();
        value = expected_value.pop_front();
        actual = ((int'(extrinsic0) & 255) << 10) | ((int'(extrinsic1) & 255) << 2) | (int'(hard0) << 1) | int'(hard1);
        if (int'(out_valid) != valid || (valid == 1 && actual != value)) begin
          errors++;
          if (errors < 10) $display("MISMATCH cycle %0d: valid %0d value %h, expected valid %0d value %h", cycle, out_valid, actual, valid, value);
        end
        checks += valid;
      end
    end

    if (errors == 0 && checks > 0) $display("PASS tb_extrinsic: %0d step pairs", checks);
    else $fatal(1, "FAIL tb_extrinsic: %0d mismatches in %0d step pairs", errors, checks);
    $finish;
  end

endmodule
