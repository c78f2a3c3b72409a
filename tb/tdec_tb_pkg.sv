// ============================================================================
// tdec_tb_pkg.sv
// Test blocks, operation words and shared testbench state
// ============================================================================
`timescale 1ns / 1ps

package tdec_tb_pkg;

  // --------------------------------------------------------------------------
  // Test blocks
  // --------------------------------------------------------------------------
  localparam int BLOCKS        = 17;
  localparam int MAX_LLR_BEATS = 3074;
  localparam int MAX_HD_BEATS  = 192;

  localparam int WL_A      = 0;
  localparam int WL_B      = 1;
  localparam int K40_I1    = 2;
  localparam int K40_I8    = 3;
  localparam int K1008_I8  = 4;
  localparam int K512_I4   = 5;
  localparam int K512_EXT0 = 6;
  localparam int K1008_I2  = 7;
  localparam int K6144_SAT = 8;
  localparam int K6144_I2  = 9;
  localparam int K40_TAILS = 10;

  // Register-file cases, in the order of RF_CASES in model/gen_cases.py
  localparam int RF_UNWRITTEN   = 11;
  localparam int RF_PERMUTED    = 12;
  localparam int RF_MALFORMED   = 13;
  localparam int RF_TAIL_SHARED = 14;
  localparam int RF_CARRY       = 15;
  localparam int RF_ORDER       = 16;

  // Fields of a NAME_cfg.hex file, one per line
  localparam int CFG_K          = 0;
  localparam int CFG_F1         = 1;
  localparam int CFG_F2         = 2;
  localparam int CFG_ITERATIONS = 3;
  localparam int CFG_WINDOWS    = 4;
  localparam int CFG_SCALE      = 5;
  localparam int CFG_LLR_BEATS  = 6;
  localparam int CFG_HD_BEATS   = 7;
  localparam int CFG_EXT_MASK   = 8;
  localparam int CFG_ENTRIES    = 9;
  localparam int CFG_FIELDS     = 15;

  localparam logic [5:0] STANDARD_EXT_MASK = 6'h36;

  string block_names [BLOCKS] = '{"wl_a", "wl_b", "k40_i1", "k40_i8", "k1008_i8", "k512_i4",
                                  "k512_ext0", "k1008_i2", "k6144_sat", "k6144_i2", "k40_tails",
                                  "rf_unwritten", "rf_permuted", "rf_malformed", "rf_tail_shared",
                                  "rf_carry", "rf_order"};

  int unsigned block_cfg   [BLOCKS][CFG_FIELDS];
  bit          block_loaded[BLOCKS];
  bit          block_clean [BLOCKS];
  logic [48:0] llr_beats   [BLOCKS * MAX_LLR_BEATS];
  logic [33:0] hd_beats    [BLOCKS * MAX_HD_BEATS];
  logic [31:0] info_beats  [BLOCKS * MAX_HD_BEATS];

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  string test_name    = "none";
  int    error_count  = 0;
  bit    bench_closed = 0;

  function automatic void report_error(input string message);
    if (bench_closed)
      return;
    error_count++;
    $display("tb: error at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count >= 20) begin
      bench_closed = 1;
      $display("tb: too many errors, stopping");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void note(input string message);
    if (!bench_closed)
      $display("tb: %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A private xorshift keeps every run repeatable from its seed alone.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Operation words
  // --------------------------------------------------------------------------
  localparam logic [3:0] OPCODE_NOP    = 4'h0;
  localparam logic [3:0] OPCODE_CONFIG = 4'h1;
  localparam logic [3:0] OPCODE_BUNDLE = 4'h2;
  localparam logic [3:0] OPCODE_LOAD   = 4'h3;

  typedef enum int {OP_NOP, OP_CONFIG, OP_BUNDLE, OP_LOAD, OP_MALFORMED} op_kind_t;

  // Bundle bits [12:8] are BM, FWD, BWD, EXT, TAIL from bit 8 up
  localparam logic [4:0] BUNDLE_PROLOGUE = 5'b00011;
  localparam logic [4:0] BUNDLE_STEADY   = 5'b01111;
  localparam logic [4:0] BUNDLE_EPILOGUE = 5'b11101;
  localparam logic [4:0] BUNDLE_BM       = 5'b00001;
  localparam logic [4:0] BUNDLE_EXT      = 5'b01000;
  localparam logic [4:0] BUNDLE_TAIL     = 5'b10000;

  function automatic logic [63:0] config_fields(input int unsigned k, input int unsigned f1,
                                                input int unsigned f2, input int unsigned iterations,
                                                input int unsigned windows, input int unsigned scale);
    logic [63:0] word;
    word        = '0;
    word[63:60] = OPCODE_CONFIG;
    word[12:0]  = k[12:0];
    word[25:13] = f1[12:0];
    word[38:26] = f2[12:0];
    word[42:39] = iterations[3:0];
    word[50:43] = windows[7:0];
    word[54:51] = scale[3:0];
    return word;
  endfunction

  function automatic logic [63:0] config_word(input int block);
    return config_fields(block_cfg[block][CFG_K], block_cfg[block][CFG_F1],
                         block_cfg[block][CFG_F2], block_cfg[block][CFG_ITERATIONS],
                         block_cfg[block][CFG_WINDOWS], block_cfg[block][CFG_SCALE]);
  endfunction

  // Entry fields, bits [32:13] of a BUNDLE word: FS, BS, BD, ED, TD from bit 13 up
  typedef logic [19:0] entries_t;

  function automatic entries_t entries(input int fs, input int bs, input int bd, input int ed, input int td);
    return {4'(td), 4'(ed), 4'(bd), 4'(bs), 4'(fs)};
  endfunction

  function automatic entries_t standard_entries(input int slot);
    case (slot)
      1:       return entries(0, 4, 4, 6, 0);
      2:       return entries(0, 2, 0, 6, 2);
      4:       return entries(0, 5, 5, 7, 0);
      5:       return entries(0, 3, 0, 7, 3);
      default: return entries(0, 0, 0, 0, 0);
    endcase
  endfunction

  function automatic logic [63:0] bundle_entries_word(input int slot, input logic [4:0] bits,
                                                      input entries_t fields);
    logic [63:0] word;
    word        = '0;
    word[63:60] = OPCODE_BUNDLE;
    word[2:0]   = slot[2:0];
    word[12:8]  = bits;
    word[32:13] = fields;
    return word;
  endfunction

  // A slot 6 or 7 takes the fields of slot 1.
  function automatic logic [63:0] bundle_word(input int slot, input logic [4:0] bits);
    return bundle_entries_word(slot, bits, standard_entries(slot > 5 ? 1 : slot));
  endfunction

  function automatic logic [63:0] load_word();
    return {OPCODE_LOAD, 60'd0};
  endfunction

  function automatic logic [63:0] nop_word();
    return 64'd0;
  endfunction

  function automatic logic [4:0] standard_bundle(input int phase);
    case (phase)
      0:       return BUNDLE_PROLOGUE;
      1:       return BUNDLE_STEADY;
      default: return BUNDLE_EPILOGUE;
    endcase
  endfunction

  // Fields used by each phase, bit n for field n (FS, BS, BD, ED, TD); a used
  // BD, ED or TD must not be 0 and every other field must be 0
  function automatic bit entries_legal(input int phase, input entries_t fields);
    logic [4:0] used;
    logic [3:0] value;
    case (phase)
      0:       used = 5'b00001;
      1:       used = 5'b01110;
      default: used = 5'b11010;
    endcase
    for (int n = 0; n < 5; n++) begin
      value = fields[4 * n +: 4];
      if (!used[n] && value != 0)
        return 0;
      if (used[n] && n >= 2 && value == 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic op_kind_t decode_op(input logic [63:0] word);
    int         slot;
    int         phase;
    logic [4:0] bits;
    case (word[63:60])
      OPCODE_NOP:
        return (word[59:0] == '0) ? OP_NOP : OP_MALFORMED;
      OPCODE_CONFIG:
        return (word[59:55] == '0) ? OP_CONFIG : OP_MALFORMED;
      OPCODE_LOAD:
        return (word[59:0] == '0) ? OP_LOAD : OP_MALFORMED;
      OPCODE_BUNDLE: begin
        slot  = int'(word[2:0]);
        phase = slot % 3;
        bits  = word[12:8];
        if (slot > 5 || word[7:3] != '0 || word[59:33] != '0)
          return OP_MALFORMED;
        if ((bits & ~BUNDLE_EXT) != (standard_bundle(phase) & ~BUNDLE_EXT))
          return OP_MALFORMED;
        if (phase == 0 && bits[3])
          return OP_MALFORMED;
        if (!entries_legal(phase, word[32:13]))
          return OP_MALFORMED;
        return OP_BUNDLE;
      end
      default:
        return OP_MALFORMED;
    endcase
  endfunction

  function automatic bit config_is_valid(input logic [63:0] word);
    int unsigned k;
    int unsigned f1;
    int unsigned f2;
    int unsigned iterations;
    int unsigned windows;
    k          = word[12:0];
    f1         = word[25:13];
    f2         = word[38:26];
    iterations = word[42:39];
    windows    = word[50:43];
    return k >= 40 && k <= 6144 && k % 8 == 0 && f1 % 2 == 1 && f1 < k && f2 % 2 == 0 && f2 < k
           && iterations >= 1 && iterations <= 8 && windows == (k + 127) / 128;
  endfunction

  // A block's vectors apply when the stored configuration and bundles equal its own
  function automatic bit config_matches(input int block, input logic [63:0] word,
                                        input logic [5:0] ext_mask, input entries_t slots[6]);
    for (int slot = 0; slot < 6; slot++)
      if (slots[slot] != block_cfg[block][CFG_ENTRIES + slot][19:0])
        return 0;
    return word[12:0] == block_cfg[block][CFG_K] && word[25:13] == block_cfg[block][CFG_F1]
           && word[38:26] == block_cfg[block][CFG_F2]
           && word[42:39] == block_cfg[block][CFG_ITERATIONS]
           && word[50:43] == block_cfg[block][CFG_WINDOWS]
           && word[54:51] == block_cfg[block][CFG_SCALE]
           && ext_mask == block_cfg[block][CFG_EXT_MASK][5:0];
  endfunction

  function automatic logic [33:0] error_beat();
    return {1'b1, 1'b1, 32'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------
  function automatic int llr_count(input int block);
    return int'(block_cfg[block][CFG_LLR_BEATS]);
  endfunction

  function automatic int hd_count(input int block);
    return int'(block_cfg[block][CFG_HD_BEATS]);
  endfunction

  function automatic logic [48:0] llr_beat(input int block, input int index);
    return llr_beats[block * MAX_LLR_BEATS + index];
  endfunction

  function automatic logic [33:0] hd_beat(input int block, input int index);
    return hd_beats[block * MAX_HD_BEATS + index];
  endfunction

  function automatic logic [31:0] info_beat(input int block, input int index);
    return info_beats[block * MAX_HD_BEATS + index];
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

endpackage
