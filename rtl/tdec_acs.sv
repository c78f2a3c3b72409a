// ============================================================================
// tdec_acs.sv
// Radix-4 add-compare-select with modulo metrics
// ============================================================================

module tdec_acs import tdec_pkg::*; #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           enable,
  input  logic           start,
  input  metric_t [7:0]  init_metrics,
  input  metric_t [15:0] gamma,
  output metric_t [7:0]  source_metrics,
  output metric_t [7:0]  metrics
);

  // --------------------------------------------------------------------------
  // Trellis connectivity
  // --------------------------------------------------------------------------

  // Branch {s, u0, u1} of rank 0..3 among the four that end in target
  function automatic logic [4:0] branch_into(input logic [2:0] target, input int rank);
    int count;
    logic [2:0] middle;
    count = 0;
    for (int branch = 0; branch < 32; branch++) begin
      middle = next_state(3'(branch >> 2), branch[1]);
      if (next_state(middle, branch[0]) == target) begin
        if (count == rank) return 5'(branch);
        count++;
      end
    end
    return '0;
  endfunction

  function automatic logic [2:0] branch_end(input logic [4:0] branch);
    return next_state(next_state(branch[4:2], branch[1]), branch[0]);
  endfunction

  function automatic logic [3:0] branch_gamma(input logic [4:0] branch);
    logic [2:0] middle;
    middle = next_state(branch[4:2], branch[1]);
    return {branch[1], parity_bit(branch[4:2], branch[1]), branch[0], parity_bit(middle, branch[0])};
  endfunction

  // --------------------------------------------------------------------------
  // Source of the step
  // --------------------------------------------------------------------------

  // The start metrics enter ahead of the adders rather than through the
  // register, so the last step of one window and the first step of the
  // next run in consecutive cycles.
  assign source_metrics = start ? init_metrics : metrics;

  // --------------------------------------------------------------------------
  // Add, compare, select
  // --------------------------------------------------------------------------

  metric_t [7:0] next_metrics;

  for (genvar s = 0; s < 8; s++) begin : g_state
    metric_t [3:0] candidate;
    logic    [3:0] win;

    for (genvar b = 0; b < 4; b++) begin : g_branch
      localparam logic [4:0] BRANCH = BACKWARD ? 5'(s * 4 + b) : branch_into(3'(s), b);
      localparam int         SOURCE = BACKWARD ? int'(branch_end(BRANCH)) : int'(BRANCH[4:2]);
      localparam int         INDEX  = int'(branch_gamma(BRANCH));

      assign candidate[b] = source_metrics[SOURCE] + gamma[INDEX];
    end

    // Pairwise order by the sign of the wrapped difference
    metric_t difference_01;
    metric_t difference_02;
    metric_t difference_03;
    metric_t difference_12;
    metric_t difference_13;
    metric_t difference_23;

    assign difference_01 = candidate[0] - candidate[1];
    assign difference_02 = candidate[0] - candidate[2];
    assign difference_03 = candidate[0] - candidate[3];
    assign difference_12 = candidate[1] - candidate[2];
    assign difference_13 = candidate[1] - candidate[3];
    assign difference_23 = candidate[2] - candidate[3];

    assign win[0] = !difference_01[W-1] && !difference_02[W-1] && !difference_03[W-1];
    assign win[1] = difference_01[W-1] && !difference_12[W-1] && !difference_13[W-1];
    assign win[2] = difference_02[W-1] && difference_12[W-1] && !difference_23[W-1];
    assign win[3] = difference_03[W-1] && difference_13[W-1] && difference_23[W-1];

    // One-hot select
    always_comb begin
      next_metrics[s] = '0;
      for (int b = 0; b < 4; b++) begin
        next_metrics[s] |= candidate[b] & {W{win[b]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metric register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metrics <= '0;
    end else if (enable) begin
      metrics <= next_metrics;
    end
  end

endmodule
