// ============================================================================
// tdec_qpp.sv
// QPP address generator, two positions per cycle
// ============================================================================

module tdec_qpp import tdec_pkg::*; #(
  parameter bit REVERSE = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [POSITION_WIDTH-1:0]      block_size,
  input  logic [POSITION_WIDTH-1:0]      increment,
  input  logic                           load,
  input  logic [1:0][POSITION_WIDTH-1:0] load_position,
  input  logic [1:0][POSITION_WIDTH-1:0] load_step,
  input  logic                           advance,
  output logic [1:0][POSITION_WIDTH-1:0] position,
  output logic [1:0][POSITION_WIDTH-1:0] step
);

  localparam int N = POSITION_WIDTH;

  // --------------------------------------------------------------------------
  // Modular add and subtract of operands below the block size
  // --------------------------------------------------------------------------

  function automatic logic [N-1:0] modular_add(input logic [N-1:0] a, input logic [N-1:0] b, input logic [N-1:0] modulus);
    logic [N:0] sum;
    logic [N:0] reduced;
    sum     = {1'b0, a} + {1'b0, b};
    reduced = sum - {1'b0, modulus};
    return reduced[N] ? sum[N-1:0] : reduced[N-1:0];
  endfunction

  function automatic logic [N-1:0] modular_subtract(input logic [N-1:0] a, input logic [N-1:0] b, input logic [N-1:0] modulus);
    logic [N:0] difference;
    logic [N:0] restored;
    difference = {1'b0, a} - {1'b0, b};
    restored   = difference + {1'b0, modulus};
    return difference[N] ? restored[N-1:0] : difference[N-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Update loop: pi(k+2) = pi(k) + d(k), d(k+2) = d(k) + 8 f2, reversed on request
  // --------------------------------------------------------------------------

  logic [1:0][N-1:0] next_position;
  logic [1:0][N-1:0] next_step;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (REVERSE) begin : g_reverse
      assign next_position[lane] = modular_subtract(position[lane], step[lane], block_size);
      assign next_step[lane]     = modular_subtract(step[lane], increment, block_size);
    end else begin : g_forward
      assign next_position[lane] = modular_add(position[lane], step[lane], block_size);
      assign next_step[lane]     = modular_add(step[lane], increment, block_size);
    end
  end

  // The reverse generator takes pi(k) and d(k) of the last pair and needs d(k-2)
  logic [1:0][N-1:0] start_step;

  for (genvar lane = 0; lane < 2; lane++) begin : g_start
    if (REVERSE) begin : g_reverse
      assign start_step[lane] = modular_subtract(load_step[lane], increment, block_size);
    end else begin : g_forward
      assign start_step[lane] = load_step[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      step     <= '0;
    end else if (load) begin
      position <= load_position;
      step     <= start_step;
    end else if (advance) begin
      position <= next_position;
      step     <= next_step;
    end
  end

endmodule
