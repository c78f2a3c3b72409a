// ============================================================================
// tb_acs.sv
// Unit testbench of the forward and backward ACS
// ============================================================================

module tb_acs;
  import tdec_pkg::*;
  import tb_trellis_pkg::*;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           enable = 1'b0;
  logic           start = 1'b0;
  metric_t [7:0]  init_metrics = '0;
  metric_t [15:0] gamma;
  metric_t [7:0]  forward_metrics;
  metric_t [7:0]  backward_metrics;
  metric_t [7:0]  forward_source;
  metric_t [7:0]  backward_source;

  logic signed [SYSAPR_WIDTH-1:0] sysapr0;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1;
  logic signed [PARITY_WIDTH-1:0] parity0;
  logic signed [PARITY_WIDTH-1:0] parity1;

  always #5 clk = !clk;

  tdec_bmu bmu (
    .sysapr0 (sysapr0),
    .sysapr1 (sysapr1),
    .parity0 (parity0),
    .parity1 (parity1),
    .gamma   (gamma)
  );

  tdec_acs #(.BACKWARD(1'b0)) forward_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .start          (start),
    .init_metrics   (init_metrics),
    .gamma          (gamma),
    .source_metrics (forward_source),
    .metrics        (forward_metrics)
  );

  tdec_acs #(.BACKWARD(1'b1)) backward_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .start          (start),
    .init_metrics   (init_metrics),
    .gamma          (gamma),
    .source_metrics (backward_source),
    .metrics        (backward_metrics)
  );

  // Exact reference metrics
  int forward_exact  [8];
  int backward_exact [8];
  int forward_next   [8];
  int backward_next  [8];
  int gamma_exact    [16];
  int errors = 0;
  int checks = 0;
  int largest_spread = 0;

  function automatic int spread(input int metrics [8]);
    int low;
    int high;
    low = metrics[0];
    high = metrics[0];
    for (int s = 1; s < 8; s++) begin
      if (metrics[s] < low) low = metrics[s];
      if (metrics[s] > high) high = metrics[s];
    end
    return high - low;
  endfunction

  task automatic compare(input string name, input metric_t [7:0] actual, input int exact [8]);
    checks++;
    for (int s = 0; s < 8; s++) begin
      if (int'(actual[s]) != (exact[s] & (MODULO - 1))) begin
        errors++;
        if (errors < 10) $display("MISMATCH %s state %0d: %0d, expected %0d", name, s, actual[s], exact[s] & (MODULO - 1));
      end
    end
  endtask

  task automatic random_inputs(input int mode);
    sysapr0 = SYSAPR_WIDTH'($urandom);
    sysapr1 = SYSAPR_WIDTH'($urandom);
    parity0 = PARITY_WIDTH'($urandom);
    parity1 = PARITY_WIDTH'($urandom);
    // Strongly biased steps push the spread to its bound
    if (mode == 1) begin
      sysapr0 = ($urandom % 2) ? 7'sd63 : -7'sd64;
      sysapr1 = ($urandom % 2) ? 7'sd63 : -7'sd64;
      parity0 = ($urandom % 2) ? 6'sd31 : -6'sd32;
      parity1 = ($urandom % 2) ? 6'sd31 : -6'sd32;
    end
    for (int i = 0; i < 16; i++) begin
      gamma_exact[i] = branch_gamma(i, int'(sysapr0), int'(parity0), int'(sysapr1), int'(parity1));
    end
  endtask

  task automatic start_block(input int offset);
    for (int s = 0; s < 8; s++) begin
      forward_exact[s]  = offset + ((s == 0) ? 0 : -D);
      backward_exact[s] = offset + ((s == 0) ? 0 : -D) + 5;
      init_metrics[s]   = metric_t'(forward_exact[s]);
    end
  endtask

  initial begin
    sysapr0 = '0;
    sysapr1 = '0;
    parity0 = '0;
    parity1 = '0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    // Blocks run back to back: the first step of each takes the start metrics
    // in place of the register, in the cycle after the previous block's last step
    for (int block = 0; block < 400; block++) begin
      start_block(int'($urandom % 4096) - 2048);
      for (int s = 0; s < 8; s++) backward_exact[s] = forward_exact[s];

      for (int step = 0; step < 200; step++) begin
        random_inputs(block % 3 == 0 ? 1 : 0);
        start  = (step == 0);
        enable = (step == 0) || ($urandom % 8 != 0);
        #1;
        compare("forward source", forward_source, forward_exact);
        compare("backward source", backward_source, backward_exact);
        for (int s2 = 0; s2 < 8; s2++) forward_next[s2] = -1000000000;
        for (int s = 0; s < 8; s++) begin
          backward_next[s] = -1000000000;
          for (int u = 0; u < 4; u++) begin
            int target;
            int index;
            target = branch_end(s, u >> 1, u & 1);
            index  = branch_index(s, u >> 1, u & 1);
            if (forward_exact[s] + gamma_exact[index] > forward_next[target]) forward_next[target] = forward_exact[s] + gamma_exact[index];
            if (backward_exact[target] + gamma_exact[index] > backward_next[s]) backward_next[s] = backward_exact[target] + gamma_exact[index];
          end
        end
        @(posedge clk);
        #1;
        if (enable) begin
          forward_exact  = forward_next;
          backward_exact = backward_next;
        end
        if (spread(forward_exact) > largest_spread) largest_spread = spread(forward_exact);
        if (spread(backward_exact) > largest_spread) largest_spread = spread(backward_exact);
        compare("forward", forward_metrics, forward_exact);
        compare("backward", backward_metrics, backward_exact);
      end
    end

    // Start without enable steers the source only, the register holds
    forward_next  = forward_exact;
    backward_next = backward_exact;
    start_block(77);
    start  = 1'b1;
    enable = 1'b0;
    #1;
    compare("idle start forward source", forward_source, forward_exact);
    compare("idle start backward source", backward_source, forward_exact);
    @(posedge clk);
    #1 start = 1'b0;
    compare("idle start forward", forward_metrics, forward_next);
    compare("idle start backward", backward_metrics, backward_next);

    if (errors == 0 && checks > 0) $display("PASS tb_acs: %0d checks, largest metric spread %0d", checks, largest_spread);
    else $fatal(1, "FAIL tb_acs: %0d mismatches in %0d checks", errors, checks);
    $finish;
  end

endmodule
