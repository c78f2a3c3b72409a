// ============================================================================
// tb_model_vectors.sv
// Arithmetic units against reference model vectors
// ============================================================================

module tb_model_vectors;
  import tdec_pkg::*;

  localparam int FIELDS  = 40;
  localparam int VECTORS = 20000;

  typedef logic [16*FIELDS-1:0] vector_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic signed [SYSAPR_WIDTH-1:0] sysapr0 = '0;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1 = '0;
  logic signed [PARITY_WIDTH-1:0] parity0 = '0;
  logic signed [PARITY_WIDTH-1:0] parity1 = '0;
  metric_t [15:0]                 bmu_gamma;

  tdec_bmu bmu (
    .sysapr0 (sysapr0),
    .sysapr1 (sysapr1),
    .parity0 (parity0),
    .parity1 (parity1),
    .gamma   (bmu_gamma)
  );

  logic           acs_enable = 1'b0;
  logic           acs_start = 1'b0;
  metric_t [7:0]  acs_init = '0;
  metric_t [15:0] acs_gamma = '0;
  metric_t [7:0]  forward_metrics;
  metric_t [7:0]  backward_metrics;

  tdec_acs #(.BACKWARD(1'b0)) forward_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (acs_enable),
    .start          (acs_start),
    .init_metrics   (acs_init),
    .gamma          (acs_gamma),
    .source_metrics (),
    .metrics        (forward_metrics)
  );

  tdec_acs #(.BACKWARD(1'b1)) backward_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (acs_enable),
    .start          (acs_start),
    .init_metrics   (acs_init),
    .gamma          (acs_gamma),
    .source_metrics (),
    .metrics        (backward_metrics)
  );

  logic                           ext_in_valid = 1'b0;
  metric_t [7:0]                  ext_alpha = '0;
  metric_t [7:0]                  ext_beta = '0;
  metric_t [15:0]                 ext_gamma = '0;
  logic signed [SYSAPR_WIDTH-1:0] ext_sysapr0 = '0;
  logic signed [SYSAPR_WIDTH-1:0] ext_sysapr1 = '0;
  logic [3:0]                     ext_scale = '0;
  logic                           ext_out_valid;
  logic signed [7:0]              extrinsic0;
  logic signed [7:0]              extrinsic1;
  logic                           hard0;
  logic                           hard1;

  tdec_extrinsic extrinsic (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (ext_in_valid),
    .alpha      (ext_alpha),
    .beta       (ext_beta),
    .gamma      (ext_gamma),
    .sysapr0    (ext_sysapr0),
    .sysapr1    (ext_sysapr1),
    .scale      (ext_scale),
    .out_valid  (ext_out_valid),
    .extrinsic0 (extrinsic0),
    .extrinsic1 (extrinsic1),
    .hard0      (hard0),
    .hard1      (hard1)
  );

  logic [47:0]   tail_beat = '0;
  metric_t [7:0] tail_metrics;

  tdec_tail_metrics tail (
    .tail_beat (tail_beat),
    .metrics   (tail_metrics)
  );

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------

  vector_t bmu_vectors       [VECTORS + 1];
  vector_t forward_vectors   [VECTORS + 1];
  vector_t backward_vectors  [VECTORS + 1];
  vector_t extrinsic_vectors [VECTORS + 1];
  vector_t tail_vectors      [VECTORS + 1];

  string directory;
  int    errors = 0;
  int    total = 0;

  function automatic logic [15:0] field(input vector_t vector, input int index);
    return vector[16 * index +: 16];
  endfunction

  function automatic int count(input vector_t vector, input string name);
    if (^vector === 1'bx || vector == '0 || int'(vector) > VECTORS) begin
      $fatal(1, "FAIL tb_model_vectors: %s.hex missing or empty", name);
    end
    return int'(vector);
  endfunction

  task automatic check(input string name, input int index, input logic [15:0] actual, input logic [15:0] expected);
    total++;
    if (actual !== expected) begin
      errors++;
      if (errors < 10) $display("MISMATCH %s vector %0d: %h, expected %h", name, index, actual, expected);
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int          pending [$];
  vector_t     vector;
  logic [15:0] scale_field;

  // Next cycle of the extrinsic pipeline
  task automatic collect();
    int      index;
    vector_t expected;
    @(posedge clk);
    #1;
    if (ext_out_valid) begin
      if (pending.size() == 0) begin
        errors++;
        $display("MISMATCH extrinsic: out_valid without a step pair");
        return;
      end
      index = pending.pop_front();
      expected = extrinsic_vectors[index];
      check("extrinsic0", index, 16'(extrinsic0) & 16'h00ff, field(expected, 35) & 16'h00ff);
      check("extrinsic1", index, 16'(extrinsic1) & 16'h00ff, field(expected, 36) & 16'h00ff);
      check("hard0", index, 16'(hard0), field(expected, 37));
      check("hard1", index, 16'(hard1), field(expected, 38));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/unit";
    $readmemh({directory, "/bmu.hex"}, bmu_vectors);
    $readmemh({directory, "/acs_forward.hex"}, forward_vectors);
    $readmemh({directory, "/acs_backward.hex"}, backward_vectors);
    $readmemh({directory, "/extrinsic.hex"}, extrinsic_vectors);
    $readmemh({directory, "/tail_metrics.hex"}, tail_vectors);

    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    // Branch metrics
    for (int n = 1; n <= count(bmu_vectors[0], "bmu"); n++) begin
      vector = bmu_vectors[n];
      sysapr0 = field(vector, 0)[SYSAPR_WIDTH-1:0];
      parity0 = field(vector, 1)[PARITY_WIDTH-1:0];
      sysapr1 = field(vector, 2)[SYSAPR_WIDTH-1:0];
      parity1 = field(vector, 3)[PARITY_WIDTH-1:0];
      #1;
      for (int i = 0; i < 16; i++) check("bmu", n, 16'(bmu_gamma[i]), field(vector, 4 + i));
    end

    // One ACS step from start metrics
    for (int n = 1; n <= count(forward_vectors[0], "acs_forward"); n++) begin
      for (int direction = 0; direction < 2; direction++) begin
        vector = (direction == 0) ? forward_vectors[n] : backward_vectors[n];
        for (int s = 0; s < 8; s++) acs_init[s] = field(vector, s)[W-1:0];
        for (int i = 0; i < 16; i++) acs_gamma[i] = field(vector, 8 + i)[W-1:0];
        acs_start = 1'b1;
        acs_enable = 1'b1;
        @(posedge clk);
        #1 acs_start = 1'b0;
        acs_enable = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (direction == 0) check("acs_forward", n, 16'(forward_metrics[s]), field(vector, 24 + s));
          else check("acs_backward", n, 16'(backward_metrics[s]), field(vector, 24 + s));
        end
      end
    end

    // Extrinsic, one step pair per cycle, drained when the scale changes
    scale_field = field(extrinsic_vectors[1], 34);
    for (int n = 1; n <= count(extrinsic_vectors[0], "extrinsic"); n++) begin
      vector = extrinsic_vectors[n];
      if (field(vector, 34) != scale_field) begin
        ext_in_valid = 1'b0;
        repeat (3) collect();
        scale_field = field(vector, 34);
      end
      for (int s = 0; s < 8; s++) ext_alpha[s] = field(vector, s)[W-1:0];
      for (int s = 0; s < 8; s++) ext_beta[s] = field(vector, 8 + s)[W-1:0];
      for (int i = 0; i < 16; i++) ext_gamma[i] = field(vector, 16 + i)[W-1:0];
      ext_sysapr0 = field(vector, 32)[SYSAPR_WIDTH-1:0];
      ext_sysapr1 = field(vector, 33)[SYSAPR_WIDTH-1:0];
      ext_scale = field(vector, 34)[3:0];
      ext_in_valid = 1'b1;
      pending.push_back(n);
      collect();
    end
    ext_in_valid = 1'b0;
    repeat (3) collect();
    if (pending.size() != 0) begin
      errors++;
      $display("MISMATCH extrinsic: %0d results never appeared", pending.size());
    end

    // Tail metrics
    for (int n = 1; n <= count(tail_vectors[0], "tail_metrics"); n++) begin
      vector = tail_vectors[n];
      tail_beat = {field(vector, 2), field(vector, 1), field(vector, 0)};
      #1;
      for (int s = 0; s < 8; s++) check("tail_metrics", n, 16'(tail_metrics[s]), field(vector, 3 + s));
    end

    if (errors == 0 && total > 0) $display("PASS tb_model_vectors: %0d values", total);
    else $fatal(1, "FAIL tb_model_vectors: %0d mismatches in %0d values", errors, total);
    $finish;
  end

endmodule
