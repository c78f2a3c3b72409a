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

  // Window whose first backward step follows in the next cycle
  input  logic               select,
  input  logic               tail,
  input  metric_t [1:0][7:0] tail_metrics,
  input  logic               decoder,
  input  logic               first_iteration,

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
  // Backward start entry
  // --------------------------------------------------------------------------

  // One register holds the prefetched boundary metrics and, in the cycle
  // before a window's first step, takes the tail or uniform metrics in their
  // place. The backward ACS then reads a register with no selection in front.
  // The prefetch for the next window is written only after that step.
  metric_t [7:0] start_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_entry <= '0;
    end else if (select && tail) begin
      start_entry <= tail_metrics[decoder];
    end else if (select && first_iteration) begin
      start_entry <= uniform;
    end else if (prefetch_write) begin
      start_entry <= prefetch_metrics;
    end
  end

  // --------------------------------------------------------------------------
  // Start selection
  // --------------------------------------------------------------------------

  assign forward_start  = known_state;
  assign backward_start = start_entry;

endmodule
