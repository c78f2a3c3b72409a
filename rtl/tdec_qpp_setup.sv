// ============================================================================
// tdec_qpp_setup.sv
// QPP start values and increments per constituent decoder
// ============================================================================

module tdec_qpp_setup import tdec_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  config_t                        cfg,
  input  logic                           decoder,
  output logic [1:0][POSITION_WIDTH-1:0] start_position,
  output logic [1:0][POSITION_WIDTH-1:0] start_step,
  output logic [POSITION_WIDTH-1:0]      increment
);

  localparam int N = POSITION_WIDTH;

  function automatic logic [N-1:0] modular_add(input logic [N-1:0] a, input logic [N-1:0] b, input logic [N-1:0] modulus);
    logic [N:0] sum;
    logic [N:0] reduced;
    sum     = {1'b0, a} + {1'b0, b};
    reduced = sum - {1'b0, modulus};
    return reduced[N] ? sum[N-1:0] : reduced[N-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient registers
  // --------------------------------------------------------------------------

  // The configuration is stable for the whole block, so these settle within
  // six cycles of a LOAD, long before the first half-iteration. The
  // configuration copy sits far away, so its wire gets a cycle of its own in
  // a local copy, and each stage after it holds one modular add.
  logic [N-1:0] modulus;
  logic [N-1:0] f1;
  logic [N-1:0] f2;
  logic [N-1:0] two_f1;
  logic [N-1:0] two_f2;
  logic [N-1:0] four_f2;
  logic [N-1:0] eight_f2;
  logic [N-1:0] f1_plus_f2;
  logic [N-1:0] even_step;
  logic [N-1:0] odd_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modulus    <= '0;
      f1         <= '0;
      f2         <= '0;
      two_f1     <= '0;
      two_f2     <= '0;
      four_f2    <= '0;
      eight_f2   <= '0;
      f1_plus_f2 <= '0;
      even_step  <= '0;
      odd_step   <= '0;
    end else begin
      modulus    <= cfg.block_size;
      f1         <= cfg.f1;
      f2         <= cfg.f2;
      two_f1     <= modular_add(f1, f1, modulus);
      two_f2     <= modular_add(f2, f2, modulus);
      four_f2    <= modular_add(two_f2, two_f2, modulus);
      eight_f2   <= modular_add(four_f2, four_f2, modulus);
      f1_plus_f2 <= modular_add(f1, f2, modulus);
      even_step  <= modular_add(two_f1, four_f2, modulus);
      odd_step   <= modular_add(even_step, four_f2, modulus);
    end
  end

  // --------------------------------------------------------------------------
  // Start values: pi(0), pi(1), d(0) = 2 f1 + 4 f2, d(1) = 2 f1 + 8 f2
  // --------------------------------------------------------------------------

  // Natural order is the same recurrence with f1 = 1 and f2 = 0
  assign start_position[0] = '0;
  assign start_position[1] = decoder ? f1_plus_f2 : N'(1);
  assign start_step[0]     = decoder ? even_step : N'(2);
  assign start_step[1]     = decoder ? odd_step : N'(2);

  // The increment enters the one-cycle update loop of both generators, so it
  // leaves a register rather than the wide fan-out of the decoder select. It
  // follows the decoder one cycle late, which is inside the PREPARE cycle,
  // before the first advance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= decoder ? eight_f2 : '0;
    end
  end

endmodule
