// ============================================================================
// tdec_tail_metrics.sv
// Backward metrics across the trellis termination
// ============================================================================

module tdec_tail_metrics import tdec_pkg::*; (
  input  logic [47:0]   tail_beat,
  output metric_t [7:0] metrics
);

  // Byte 2t holds x of tail step t, byte 2t+1 its z
  logic signed [SYSAPR_WIDTH-1:0] systematic [3];
  logic signed [PARITY_WIDTH-1:0] parity     [3];

  for (genvar t = 0; t < 3; t++) begin : g_input
    assign systematic[t] = saturate_sysapr((LLR_WIDTH + 1)'(signed'(tail_beat[16 * t +: 8])));
    assign parity[t]     = saturate_parity(signed'(tail_beat[16 * t + 8 +: 8]));
  end

  // Step t maps the metrics after it onto those before it
  metric_t [3:0][7:0] step;

  for (genvar s = 0; s < 8; s++) begin : g_end
    assign step[3][s] = (s == 0) ? metric_t'(0) : metric_t'(-START_OFFSET);
  end

  for (genvar t = 2; t >= 0; t--) begin : g_step
    for (genvar s = 0; s < 8; s++) begin : g_state
      localparam logic       DATA   = tail_data_bit(3'(s));
      localparam logic       PARITY = parity_bit(3'(s), DATA);
      localparam int         TARGET = int'(next_state(3'(s), DATA));

      metric_t data_metric;
      metric_t parity_metric;

      assign data_metric   = DATA ? metric_t'(0) : metric_t'(systematic[t]);
      assign parity_metric = PARITY ? metric_t'(0) : metric_t'(parity[t]);
      assign step[t][s]    = step[t + 1][TARGET] + data_metric + parity_metric;
    end
  end

  assign metrics = step[0];

endmodule
