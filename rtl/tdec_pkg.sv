// ============================================================================
// tdec_pkg.sv
// Shared parameters, types and trellis functions
// ============================================================================

package tdec_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  parameter int STATE_METRIC_WIDTH = 10;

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

  // --------------------------------------------------------------------------
  // Loop buffer slots and state register file entries
  // --------------------------------------------------------------------------

  localparam int RF_ENTRIES = 16;

  typedef logic [3:0] entry_t;

  // Bits [32:8] of a BUNDLE word
  typedef struct packed {
    entry_t tail_destination;
    entry_t end_destination;
    entry_t prefetch_destination;
    entry_t backward_start;
    entry_t forward_start;
    logic   tail;
    logic   ext;
    logic   bwd;
    logic   fwd;
    logic   bm;
  } bundle_t;

  localparam int PHASE_PROLOGUE = 0;
  localparam int PHASE_STEADY   = 1;
  localparam int PHASE_EPILOGUE = 2;

  // Unit enables {TAIL, EXT, BWD, FWD, BM} of each phase
  localparam logic [4:0] ENABLES_PROLOGUE = 5'b00011;
  localparam logic [4:0] ENABLES_STEADY   = 5'b01111;
  localparam logic [4:0] ENABLES_EPILOGUE = 5'b11101;

  // Standard program, slot = decoder * 3 + phase (prologue, steady, epilogue)
  function automatic bundle_t standard_bundle(input int slot);
    //                 TD    ED    BD    BS    FS    enables
    case (slot)
      0:       return {4'd0, 4'd0, 4'd0, 4'd0, 4'd0, ENABLES_PROLOGUE};
      1:       return {4'd0, 4'd6, 4'd4, 4'd4, 4'd0, ENABLES_STEADY};
      2:       return {4'd2, 4'd6, 4'd0, 4'd2, 4'd0, ENABLES_EPILOGUE};
      3:       return {4'd0, 4'd0, 4'd0, 4'd0, 4'd0, ENABLES_PROLOGUE};
      4:       return {4'd0, 4'd7, 4'd5, 4'd5, 4'd0, ENABLES_STEADY};
      default: return {4'd3, 4'd7, 4'd0, 4'd3, 4'd0, ENABLES_EPILOGUE};
    endcase
  endfunction

  localparam bundle_t [5:0] STANDARD_PROGRAM = {standard_bundle(5), standard_bundle(4), standard_bundle(3), standard_bundle(2), standard_bundle(1), standard_bundle(0)};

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
