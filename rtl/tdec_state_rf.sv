// ============================================================================
// tdec_state_rf.sv
// Start and boundary metrics for the recursions
// ============================================================================

module tdec_state_rf import tdec_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,

  // Boundary metrics fetched for the next backward window
  input  logic               prefetch_write,
  input  metric_t [7:0]      prefetch_metrics,

  input  metric_t [1:0][7:0] tail_metrics,
  input  logic               decoder,
  input  logic               first_iteration,
  input  logic               tail,

  output metric_t [7:0]      forward_start,
  output metric_t [7:0]      backward_start
);

  // --------------------------------------------------------------------------
  // Constant entries
  // --------------------------------------------------------------------------

  // Encoder starts in state 0
  metric_t [7:0] known_state;
  metric_t [7:0] uniform;

  for (genvar s = 0; s < 8; s++) begin : g_constant
    assign known_state[s] = (s == 0) ? metric_t'(0) : metric_t'(-START_OFFSET);
    assign uniform[s]     = '0;
  end

  // --------------------------------------------------------------------------
  // Prefetched boundary entry
  // --------------------------------------------------------------------------

  metric_t [7:0] boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= '0;
    end else if (prefetch_write) begin
      boundary <= prefetch_metrics;
    end
  end

  // --------------------------------------------------------------------------
  // Start selection
  // --------------------------------------------------------------------------

  assign forward_start  = known_state;
  assign backward_start = tail ? tail_metrics[decoder] : first_iteration ? uniform : boundary;

endmodule
