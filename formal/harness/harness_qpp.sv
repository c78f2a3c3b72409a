// ============================================================================
// harness_qpp.sv
// QPP generators with an accepted configuration
// ============================================================================

// Forward QPP, the handover register and the reverse QPP with an even block
// size and even steps, as every accepted configuration gives. Position bit 0
// is compared out, because no reader takes it: the lane selects the bank.
module harness_qpp import tdec_pkg::*; (
  input  logic clk, input logic rst_n,
  input  logic [POSITION_WIDTH-1:0] size_in, input logic [POSITION_WIDTH-1:0] increment_in,
  input  logic load, input logic [1:0][POSITION_WIDTH-1:0] load_position, input logic [1:0][POSITION_WIDTH-1:0] step_in,
  input  logic advance, input logic handover, input logic reverse_load, input logic reverse_advance,
  output logic [1:0][POSITION_WIDTH-2:0] forward_upper, output logic [1:0][POSITION_WIDTH-2:0] reverse_upper,
  output logic [1:0][POSITION_WIDTH-1:0] forward_step);
  logic [POSITION_WIDTH-1:0] block_size, increment;
  logic [1:0][POSITION_WIDTH-1:0] load_step, forward_position, held_position, held_step, reverse_position;
  assign block_size = {size_in[POSITION_WIDTH-1:1], 1'b0};
  assign increment  = {increment_in[POSITION_WIDTH-1:1], 1'b0};
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign load_step[lane]     = {step_in[lane][POSITION_WIDTH-1:1], 1'b0};
    assign forward_upper[lane] = forward_position[lane][POSITION_WIDTH-1:1];
    assign reverse_upper[lane] = reverse_position[lane][POSITION_WIDTH-1:1];
  end
  tdec_qpp #(.REVERSE(1'b0)) forward (.clk, .rst_n, .block_size, .increment, .load, .load_position, .load_step,
    .advance, .position(forward_position), .step(forward_step));
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin held_position <= '0; held_step <= '0; end
    else if (handover) begin held_position <= forward_position; held_step <= forward_step; end
  tdec_qpp #(.REVERSE(1'b1)) reverse (.clk, .rst_n, .block_size, .increment, .load(reverse_load),
    .load_position(held_position), .load_step(held_step), .advance(reverse_advance), .position(reverse_position), .step());
endmodule
