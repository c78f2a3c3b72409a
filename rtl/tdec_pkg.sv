// ============================================================================
// tdec_pkg.sv
// Shared parameters, types and trellis functions
// ============================================================================

package tdec_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  parameter int STATE_METRIC_WIDTH = 11;

  localparam int W                 = STATE_METRIC_WIDTH;
  localparam int SYSAPR_WIDTH      = W - 3;
  localparam int PARITY_WIDTH      = W - 4;
  localparam int LLR_WIDTH         = 8;
  localparam int EXT_WIDTH         = 8;
  localparam int LAMBDA_WIDTH      = W + 3;
  localparam int WINDOW_WORD_WIDTH = 12 * W - 14;

  // Offset of the states that cannot start a trellis
  localparam int START_OFFSET      = 3 * (1 << (W - 5));

  // --------------------------------------------------------------------------
  // Block geometry
  // --------------------------------------------------------------------------

  localparam int MAX_BLOCK_SIZE    = 6144;
  localparam int MIN_BLOCK_SIZE    = 40;
  localparam int WINDOW_LENGTH     = 64;
  localparam int MAX_WINDOWS       = 48;
  localparam int MAX_ITERATIONS    = 8;
  localparam int POSITION_WIDTH    = 13;
  localparam int STRIP_POSITIONS   = 2048;
  localparam int MACRO_COUNT       = 13;

  // --------------------------------------------------------------------------
  // Operation words
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_NOP    = 4'h0;
  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_BUNDLE = 4'h2;
  localparam logic [3:0] OP_LOAD   = 4'h3;

  typedef logic [W-1:0] metric_t;

  typedef struct packed {
    logic [12:0] block_size;
    logic [12:0] f1;
    logic [12:0] f2;
    logic [3:0]  iterations;
    logic [7:0]  window_count;
    logic [3:0]  scale;
  } config_t;

  typedef struct packed {
    logic tail;
    logic ext;
    logic bwd;
    logic fwd;
    logic bm;
  } bundle_t;

  // Slot order: decoder * 3 + phase (prologue, steady, epilogue)
  localparam bundle_t BUNDLE_PROLOGUE = 5'b00011;
  localparam bundle_t BUNDLE_STEADY   = 5'b01111;
  localparam bundle_t BUNDLE_EPILOGUE = 5'b11101;

  typedef struct packed {
    logic       en;
    logic       req;
    logic       we;
    logic [9:0] addr;
    logic       data;
  } bist_cmd_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic logic signed [SYSAPR_WIDTH-1:0] saturate_sysapr(input logic signed [LLR_WIDTH:0] value);
    logic signed [LLR_WIDTH:0] upper;
    logic signed [LLR_WIDTH:0] lower;
    upper = (1 <<< (SYSAPR_WIDTH - 1)) - 1;
    lower = -(1 <<< (SYSAPR_WIDTH - 1));
    if (value > upper) return upper[SYSAPR_WIDTH-1:0];
    if (value < lower) return lower[SYSAPR_WIDTH-1:0];
    return value[SYSAPR_WIDTH-1:0];
  endfunction

  function automatic logic signed [PARITY_WIDTH-1:0] saturate_parity(input logic signed [LLR_WIDTH-1:0] value);
    logic signed [LLR_WIDTH-1:0] upper;
    logic signed [LLR_WIDTH-1:0] lower;
    upper = (1 <<< (PARITY_WIDTH - 1)) - 1;
    lower = -(1 <<< (PARITY_WIDTH - 1));
    if (value > upper) return upper[PARITY_WIDTH-1:0];
    if (value < lower) return lower[PARITY_WIDTH-1:0];
    return value[PARITY_WIDTH-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Trellis, state = 4 * r1 + 2 * r2 + r3
  // --------------------------------------------------------------------------

  function automatic logic feedback_bit(input logic [2:0] state, input logic data);
    return data ^ state[1] ^ state[0];
  endfunction

  function automatic logic parity_bit(input logic [2:0] state, input logic data);
    return feedback_bit(state, data) ^ state[2] ^ state[0];
  endfunction

  function automatic logic [2:0] next_state(input logic [2:0] state, input logic data);
    return {feedback_bit(state, data), state[2:1]};
  endfunction

  // Termination input drives the feedback to zero
  function automatic logic tail_data_bit(input logic [2:0] state);
    return state[1] ^ state[0];
  endfunction

endpackage
