// ============================================================================
// tdec_bmu.sv
// Radix-4 branch metrics of one step pair
// ============================================================================

module tdec_bmu import tdec_pkg::*; (
  input  logic signed [SYSAPR_WIDTH-1:0] sysapr0,
  input  logic signed [SYSAPR_WIDTH-1:0] sysapr1,
  input  logic signed [PARITY_WIDTH-1:0] parity0,
  input  logic signed [PARITY_WIDTH-1:0] parity1,
  output metric_t [15:0]                 gamma
);

  // Radix-2 metrics, index {u, z}
  metric_t [3:0] first;
  metric_t [3:0] second;

  assign first[0]  = metric_t'(sysapr0) + metric_t'(parity0);
  assign first[1]  = metric_t'(sysapr0);
  assign first[2]  = metric_t'(parity0);
  assign first[3]  = '0;

  assign second[0] = metric_t'(sysapr1) + metric_t'(parity1);
  assign second[1] = metric_t'(sysapr1);
  assign second[2] = metric_t'(parity1);
  assign second[3] = '0;

  // Radix-4 sums, index {u0, z0, u1, z1}
  for (genvar i = 0; i < 16; i++) begin : g_gamma
    assign gamma[i] = first[i / 4] + second[i % 4];
  end

endmodule
