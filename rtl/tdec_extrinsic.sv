// ============================================================================
// tdec_extrinsic.sv
// Radix-4 a-posteriori and extrinsic LLRs
// ============================================================================

module tdec_extrinsic import tdec_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  metric_t [7:0]                  alpha,
  input  metric_t [7:0]                  beta,
  input  metric_t [15:0]                 gamma,
  input  logic signed [SYSAPR_WIDTH-1:0] sysapr0,
  input  logic signed [SYSAPR_WIDTH-1:0] sysapr1,
  input  logic [3:0]                     scale,
  output logic                           out_valid,
  output logic signed [EXT_WIDTH-1:0]    extrinsic0,
  output logic signed [EXT_WIDTH-1:0]    extrinsic1,
  output logic                           hard0,
  output logic                           hard1
);

  // Exact widths of a branch sum and of an a-posteriori LLR
  localparam int MW = W + 2;
  localparam int LW = LAMBDA_WIDTH;
  localparam int EW = LAMBDA_WIDTH + 1;
  localparam int PW = EW + 4;

  typedef logic signed [MW-1:0] lambda_t;
  typedef logic signed [LW-1:0] llr_t;
  typedef logic signed [PW-1:0] product_t;

  // --------------------------------------------------------------------------
  // Trellis connectivity
  // --------------------------------------------------------------------------

  function automatic logic [2:0] branch_end(input logic [4:0] branch);
    return next_state(next_state(branch[4:2], branch[1]), branch[0]);
  endfunction

  function automatic logic [3:0] branch_gamma(input logic [4:0] branch);
    logic [2:0] middle;
    middle = next_state(branch[4:2], branch[1]);
    return {branch[1], parity_bit(branch[4:2], branch[1]), branch[0], parity_bit(middle, branch[0])};
  endfunction

  // Pair p of the states whose branches for input pair q share one gamma
  function automatic logic [2:0] pair_state(input logic [1:0] q, input int p, input logic second);
    int count;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      for (int partner = s + 1; partner < 8; partner++) begin
        if (branch_gamma({3'(s), q}) == branch_gamma({3'(partner), q})) begin
          if (count == p) return second ? 3'(partner) : 3'(s);
          count++;
        end
      end
    end
    return '0;
  endfunction

  function automatic lambda_t maximum(input lambda_t first, input lambda_t second);
    return (first >= second) ? first : second;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: re-base on state 0, branch sums, maximum of gamma pairs
  // --------------------------------------------------------------------------

  logic signed [W-1:0] alpha_base [8];
  logic signed [W-1:0] beta_base  [8];

  for (genvar s = 0; s < 8; s++) begin : g_base
    assign alpha_base[s] = alpha[s] - alpha[0];
    assign beta_base[s]  = beta[s] - beta[0];
  end

  // Both states of a pair take the same gamma, so their order is decided on
  // alpha + beta alone, in parallel with the gamma addition.
  lambda_t [3:0][3:0] pair_maximum;
  lambda_t [3:0][3:0] pair_maximum_q;

  for (genvar q = 0; q < 4; q++) begin : g_input
    for (genvar p = 0; p < 4; p++) begin : g_pair
      localparam logic [2:0] FIRST      = pair_state(2'(q), p, 1'b0);
      localparam logic [2:0] SECOND     = pair_state(2'(q), p, 1'b1);
      localparam int         FIRST_END  = int'(branch_end({FIRST, 2'(q)}));
      localparam int         SECOND_END = int'(branch_end({SECOND, 2'(q)}));
      localparam int         INDEX      = int'(branch_gamma({FIRST, 2'(q)}));

      lambda_t difference;
      lambda_t first_lambda;
      lambda_t second_lambda;
      logic    first_wins;

      assign difference    = lambda_t'(alpha_base[FIRST]) + lambda_t'(beta_base[FIRST_END]) - lambda_t'(alpha_base[SECOND]) - lambda_t'(beta_base[SECOND_END]);
      assign first_lambda  = lambda_t'(alpha_base[FIRST]) + lambda_t'(beta_base[FIRST_END]) + lambda_t'(signed'(gamma[INDEX]));
      assign second_lambda = lambda_t'(alpha_base[SECOND]) + lambda_t'(beta_base[SECOND_END]) + lambda_t'(signed'(gamma[INDEX]));
      assign first_wins    = !difference[MW-1];

      // An AND-OR select keeps synthesis from sharing one gamma adder behind a
      // multiplexer, which would put that adder after the comparison.
      assign pair_maximum[q][p] = (first_lambda & {MW{first_wins}}) | (second_lambda & {MW{!first_wins}});
    end
  end

  logic signed [SYSAPR_WIDTH-1:0] sysapr0_q1;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1_q1;
  logic                           valid_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_maximum_q <= '0;
      sysapr0_q1     <= '0;
      sysapr1_q1     <= '0;
      valid_q1       <= 1'b0;
    end else begin
      pair_maximum_q <= pair_maximum;
      sysapr0_q1     <= sysapr0;
      sysapr1_q1     <= sysapr1;
      valid_q1       <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: maximum per input pair
  // --------------------------------------------------------------------------

  lambda_t [3:0] input_maximum;

  for (genvar q = 0; q < 4; q++) begin : g_reduce
    lambda_t [3:0] candidate;
    logic    [3:0] win;

    assign candidate = pair_maximum_q[q];

    assign win[0] = (candidate[0] >= candidate[1]) && (candidate[0] >= candidate[2]) && (candidate[0] >= candidate[3]);
    assign win[1] = (candidate[1] > candidate[0]) && (candidate[1] >= candidate[2]) && (candidate[1] >= candidate[3]);
    assign win[2] = (candidate[2] > candidate[0]) && (candidate[2] > candidate[1]) && (candidate[2] >= candidate[3]);
    assign win[3] = (candidate[3] > candidate[0]) && (candidate[3] > candidate[1]) && (candidate[3] > candidate[2]);

    always_comb begin
      input_maximum[q] = '0;
      for (int b = 0; b < 4; b++) begin
        input_maximum[q] |= candidate[b] & {MW{win[b]}};
      end
    end
  end

  lambda_t [3:0]                  input_maximum_q;
  logic signed [SYSAPR_WIDTH-1:0] sysapr0_q2;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1_q2;
  logic                           valid_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_maximum_q <= '0;
      sysapr0_q2      <= '0;
      sysapr1_q2      <= '0;
      valid_q2        <= 1'b0;
    end else begin
      input_maximum_q <= input_maximum;
      sysapr0_q2      <= sysapr0_q1;
      sysapr1_q2      <= sysapr1_q1;
      valid_q2        <= valid_q1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: maxima of each decision
  // --------------------------------------------------------------------------

  // Largest sums with u0 = 0, u0 = 1, u1 = 0 and u1 = 1
  lambda_t                        u0_zero_q3;
  lambda_t                        u0_one_q3;
  lambda_t                        u1_zero_q3;
  lambda_t                        u1_one_q3;
  logic signed [SYSAPR_WIDTH-1:0] sysapr0_q3;
  logic signed [SYSAPR_WIDTH-1:0] sysapr1_q3;
  logic                           valid_q3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u0_zero_q3 <= '0;
      u0_one_q3  <= '0;
      u1_zero_q3 <= '0;
      u1_one_q3  <= '0;
      sysapr0_q3 <= '0;
      sysapr1_q3 <= '0;
      valid_q3   <= 1'b0;
    end else begin
      u0_zero_q3 <= maximum(input_maximum_q[0], input_maximum_q[1]);
      u0_one_q3  <= maximum(input_maximum_q[2], input_maximum_q[3]);
      u1_zero_q3 <= maximum(input_maximum_q[0], input_maximum_q[2]);
      u1_one_q3  <= maximum(input_maximum_q[1], input_maximum_q[3]);
      sysapr0_q3 <= sysapr0_q2;
      sysapr1_q3 <= sysapr1_q2;
      valid_q3   <= valid_q2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: a-posteriori LLR, scale, floor, saturate, hard decision
  // --------------------------------------------------------------------------

  function automatic logic signed [EXT_WIDTH-1:0] scaled_extrinsic(input lambda_t zero, input lambda_t one, input logic signed [SYSAPR_WIDTH-1:0] sysapr, input logic [3:0] factor);
    product_t extrinsic;
    product_t scaled;
    product_t upper;
    product_t lower;
    extrinsic = product_t'(zero) - product_t'(one) - product_t'(sysapr);
    scaled    = (extrinsic * signed'({1'b0, factor})) >>> 4;
    upper     = product_t'((1 <<< (EXT_WIDTH - 1)) - 1);
    lower     = -product_t'(1 <<< (EXT_WIDTH - 1));
    if (scaled > upper) return upper[EXT_WIDTH-1:0];
    if (scaled < lower) return lower[EXT_WIDTH-1:0];
    return scaled[EXT_WIDTH-1:0];
  endfunction

  llr_t llr0;
  llr_t llr1;

  assign llr0 = llr_t'(u0_zero_q3) - llr_t'(u0_one_q3);
  assign llr1 = llr_t'(u1_zero_q3) - llr_t'(u1_one_q3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic0 <= '0;
      extrinsic1 <= '0;
      hard0      <= 1'b0;
      hard1      <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      extrinsic0 <= scaled_extrinsic(u0_zero_q3, u0_one_q3, sysapr0_q3, scale);
      extrinsic1 <= scaled_extrinsic(u1_zero_q3, u1_one_q3, sysapr1_q3, scale);
      hard0      <= llr0[LW-1];
      hard1      <= llr1[LW-1];
      out_valid  <= valid_q3;
    end
  end

endmodule
