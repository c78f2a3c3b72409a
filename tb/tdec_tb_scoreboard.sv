// ============================================================================
// tdec_tb_scoreboard.sv
// Port-level prediction and checking of every output beat
// ============================================================================
`timescale 1ns / 1ps

module tdec_tb_scoreboard
  import tdec_tb_pkg::*;
(
  input logic        clk,
  input logic        llr_clk,
  input logic        rst_n,
  input logic        llr_rst_n,
  input logic        op_valid,
  input logic        op_ready,
  input logic [63:0] op_data,
  input logic        llr_tvalid,
  input logic        llr_tready,
  input logic [47:0] llr_tdata,
  input logic        llr_tlast,
  input logic        hd_tvalid,
  input logic        hd_tready,
  input logic [31:0] hd_tdata,
  input logic        hd_tlast,
  input logic        hd_tuser,
  input logic        bist_start,
  input logic        bist_done,
  input logic        bist_fail
);

  typedef enum int {LOAD_NONE, LOAD_COLLECT, LOAD_DISCARD, LOAD_OUTPUT} load_state_t;

  localparam int ERROR_OUTCOME     = -1;
  localparam int UNKNOWN_OUTCOME   = -2;
  localparam int AMBIGUOUS_EDGES   = 60;
  localparam int BIST_BLOCK_EDGES  = 5;
  localparam int BIST_MIN_EDGES    = 10240;

  // March C- is 10,240 accesses at one per cycle. A run may take 1% longer for
  // the request synchronizer and the compare pipeline, no more.
  localparam int BIST_MAX_EDGES    = 10342;

  // --------------------------------------------------------------------------
  // State seen from the ports
  // --------------------------------------------------------------------------
  longint      clk_edges        = 0;
  logic        core_sync1       = 1'b1;
  logic        core_sync2       = 1'b1;
  logic        core_llr_sync1   = 1'b1;
  logic        core_llr_sync2   = 1'b1;
  bit          armed            = 0;

  // Beats accepted at the LLR port and not yet taken by a load
  logic [48:0] stream[$];
  longint      stream_edge[$];
  realtime     stream_time[$];
  bit          stream_start[$];
  bit          port_block_start = 1;
  longint      last_tlast_edge  = -1000;

  // Stored configuration and bundles
  logic [63:0] config_stored    = '0;
  bit          config_valid     = 0;
  logic [5:0]  ext_mask         = STANDARD_EXT_MASK;
  entries_t    slot_entries[6]  = '{standard_entries(0), standard_entries(1), standard_entries(2),
                                    standard_entries(3), standard_entries(4), standard_entries(5)};

  // Block in flight
  bit          in_flight        = 0;
  load_state_t load_state       = LOAD_NONE;
  logic [63:0] load_config      = '0;
  logic [5:0]  load_ext_mask    = '0;
  entries_t    load_entries[6];
  int          load_taken       = 0;
  logic [48:0] load_beats[MAX_LLR_BEATS];
  int          expect_block     = ERROR_OUTCOME;
  int          expect_index     = 0;
  bit          expect_abort     = 0;
  longint      last_beat_edge   = 0;
  realtime     last_beat_time   = 0;

  // Results
  int          ops_accepted     = 0;
  int          malformed_words  = 0;
  int          loads            = 0;
  int          llr_accepted     = 0;
  int          llr_dropped      = 0;
  int          hd_transfers     = 0;
  int          aborted_blocks   = 0;
  int          normal_blocks    = 0;
  int          error_beats      = 0;
  int          outcomes[$];
  longint      outcome_cycles[$];
  realtime     outcome_start[$];
  realtime     outcome_end[$];
  int          info_errors      = 0;
  bit          allow_unknown    = 0;
  int          unknown_blocks   = 0;

  // Memory BIST
  logic        bist_pin_before  = 1'b0;
  bit          bist_requested   = 0;
  bit          bist_blocking    = 0;
  longint      bist_request     = 0;
  longint      bist_begin       = 0;
  bit          bist_cleared     = 0;
  logic        bist_done_before = 1'b0;
  int          bist_runs        = 0;
  int          bist_joins       = 0;
  logic        bist_fail_wanted = 1'b0;

  function automatic bit busy();
    return in_flight || load_state != LOAD_NONE;
  endfunction

  function automatic bit collecting();
    return load_state == LOAD_COLLECT;
  endfunction

  function automatic bit sending();
    return load_state == LOAD_OUTPUT;
  endfunction

  // The next load would start inside a block that a reset has cut
  function automatic bit fragment_pending();
    if (stream.size() > 0)
      return !stream_start[0];
    return !port_block_start;
  endfunction

  // Beats of the block in flight that the ports have moved so far
  function automatic int output_index();
    return (load_state == LOAD_OUTPUT) ? expect_index : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Load prediction
  // --------------------------------------------------------------------------
  function automatic void resolve_error(input bit abort);
    expect_block = ERROR_OUTCOME;
    expect_index = 0;
    expect_abort = abort;
    load_state   = LOAD_OUTPUT;
  endfunction

  function automatic void resolve_block(input int count);
    int  found;
    bit  same;
    found = ERROR_OUTCOME;
    for (int b = 0; b < BLOCKS && found < 0; b++) begin
      if (!block_loaded[b] || llr_count(b) != count
          || !config_matches(b, load_config, load_ext_mask, load_entries))
        continue;
      same = 1;
      for (int i = 0; i < count && same; i++)
        same = (load_beats[i] === llr_beat(b, i));
      if (same)
        found = b;
    end
    // Random traffic cut by resets can frame a stretch of another block correctly,
    // and then only the form of the answer is known.
    if (found < 0 && allow_unknown) begin
      found = UNKNOWN_OUTCOME;
      note($sformatf("%0d beats loaded with CONFIG %016h match no test block", count, load_config));
    end else if (found < 0) begin
      report_error($sformatf("bench: no test block matches the %0d beats loaded with CONFIG %016h",
                             count, load_config));
    end
    expect_block = found;
    expect_index = 0;
    expect_abort = 0;
    load_state   = LOAD_OUTPUT;
  endfunction

  function automatic void take_beats();
    logic [48:0] beat;
    int          expected_beats;
    expected_beats = int'(load_config[12:0]) / 2 + 2;
    while ((load_state == LOAD_COLLECT || load_state == LOAD_DISCARD) && stream.size() > 0) begin
      beat           = stream.pop_front();
      void'(stream_start.pop_front());
      last_beat_edge = stream_edge.pop_front();
      last_beat_time = stream_time.pop_front();
      if (load_state == LOAD_DISCARD) begin
        load_taken++;
        if (beat[48])
          resolve_error(0);
      end else begin
        load_beats[load_taken] = beat;
        load_taken++;
        if (load_taken == expected_beats) begin
          if (beat[48])
            resolve_block(load_taken);
          else
            load_state = LOAD_DISCARD;
        end else if (beat[48]) begin
          resolve_error(0);
        end
      end
    end
  endfunction

  function automatic void start_load();
    in_flight     = 1;
    loads++;
    load_config   = config_stored;
    load_ext_mask = ext_mask;
    load_entries  = slot_entries;
    load_taken    = 0;
    load_state    = config_valid ? LOAD_COLLECT : LOAD_DISCARD;
  endfunction

  function automatic void finish_block();
    outcomes.push_back(expect_block);
    outcome_cycles.push_back(clk_edges - last_beat_edge);
    outcome_start.push_back(last_beat_time);
    outcome_end.push_back($realtime);
    if (expect_block == ERROR_OUTCOME) begin
      error_beats++;
      note("error beat received");
    end else if (expect_block == UNKNOWN_OUTCOME) begin
      unknown_blocks++;
    end else begin
      normal_blocks++;
      note($sformatf("block %s decoded, %0d cycles after its last LLR beat",
                     block_names[expect_block], clk_edges - last_beat_edge));
    end
    in_flight  = 0;
    load_state = LOAD_NONE;
  endfunction

  // --------------------------------------------------------------------------
  // Operation stream
  // --------------------------------------------------------------------------
  function automatic void take_operation(input logic [63:0] word);
    ops_accepted++;
    if (in_flight)
      report_error($sformatf("operation word %016h accepted while a block is in flight", word));
    if (bist_blocking)
      report_error($sformatf("operation word %016h accepted while BIST is pending or running", word));
    case (decode_op(word))
      OP_CONFIG: begin
        config_stored = word;
        config_valid  = config_is_valid(word);
      end
      OP_BUNDLE: begin
        ext_mask[word[2:0]]     = word[11];
        slot_entries[word[2:0]] = word[32:13];
      end
      OP_LOAD:
        start_load();
      OP_MALFORMED:
        malformed_words++;
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Hard-decision stream
  // --------------------------------------------------------------------------
  function automatic string outcome_name(input int outcome);
    if (outcome == ERROR_OUTCOME)
      return "error beat";
    if (outcome == UNKNOWN_OUTCOME)
      return "unknown block";
    return block_names[outcome];
  endfunction

  function automatic int answer_beats();
    if (expect_block == ERROR_OUTCOME)
      return 1;
    if (expect_block == UNKNOWN_OUTCOME)
      return (int'(load_config[12:0]) + 31) / 32;
    return hd_count(expect_block);
  endfunction

  // Decisions of an unknown block are free, but not its framing or its padding
  function automatic logic [33:0] unknown_beat(input logic [33:0] seen);
    logic [33:0] expected;
    int          first;
    expected     = seen;
    expected[33] = 1'b0;
    expected[32] = (expect_index == answer_beats() - 1);
    first        = int'(load_config[12:0]) - 32 * expect_index;
    for (int b = 0; b < 32; b++)
      if (b >= first)
        expected[b] = 1'b0;
    return expected;
  endfunction

  function automatic void take_output(input logic [33:0] seen);
    logic [33:0] expected;
    int          errors;
    hd_transfers++;
    if (load_state != LOAD_OUTPUT) begin
      report_error($sformatf("hd beat %09h sent with no block ready for output (loads %0d)",
                             seen, loads));
      return;
    end
    if (expect_block == ERROR_OUTCOME) begin
      expected = error_beat();
      if (expect_abort && !core_llr_sync2)
        report_error("error beat for an aborted load sent before llr_rst_n was released");
    end else if (expect_block == UNKNOWN_OUTCOME) begin
      expected = unknown_beat(seen);
    end else begin
      expected = hd_beat(expect_block, expect_index);
    end
    if (seen !== expected)
      report_error($sformatf("hd beat %0d of %s (load %0d): expected %09h, seen %09h",
                             expect_index, outcome_name(expect_block), loads, expected, seen));
    if (expect_block >= 0 && block_clean[expect_block]) begin
      errors = $countones(seen[31:0] ^ info_beat(expect_block, expect_index));
      info_errors += errors;
      if (errors != 0)
        report_error($sformatf("hd beat %0d of %s: %0d bits differ from the information bits",
                               expect_index, block_names[expect_block], errors));
    end
    expect_index++;
    if (expect_index == answer_beats())
      finish_block();
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  function automatic void core_reset();
    if (in_flight) begin
      aborted_blocks++;
      note($sformatf("block in flight aborted by rst_n after %0d output beats", output_index()));
    end
    in_flight      = 0;
    load_state     = LOAD_NONE;
    config_stored  = '0;
    config_valid   = 0;
    ext_mask       = STANDARD_EXT_MASK;
    for (int slot = 0; slot < 6; slot++)
      slot_entries[slot] = standard_entries(slot);
    bist_requested = 0;
    bist_blocking  = 0;
    bist_cleared   = 1;
  endfunction

  function automatic void llr_abort();
    if (load_state == LOAD_COLLECT || load_state == LOAD_DISCARD) begin
      note("load aborted by llr_rst_n, error beat expected");
      resolve_error(1);
    end
  endfunction

  // The FIFO loses everything it holds as soon as either pin falls.
  always @(negedge rst_n or negedge llr_rst_n) begin
    if (llr_rst_n === 1'b0 && rst_n === 1'b1 && in_flight
        && clk_edges - last_tlast_edge < AMBIGUOUS_EDGES)
      report_error("bench: llr_rst_n asserted too close to the end of a load to predict it");
    stream.delete();
    stream_edge.delete();
    stream_time.delete();
    stream_start.delete();
  end

  // --------------------------------------------------------------------------
  // LLR port
  // --------------------------------------------------------------------------
  always @(posedge llr_clk) begin
    if (llr_tvalid === 1'b1 && llr_tready === 1'b1) begin
      llr_accepted++;
      if (llr_tlast)
        last_tlast_edge = clk_edges;
      if (rst_n !== 1'b1 || llr_rst_n !== 1'b1) begin
        llr_dropped++;
      end else begin
        stream.push_back({llr_tlast, llr_tdata});
        stream_edge.push_back(clk_edges);
        stream_time.push_back($realtime);
        stream_start.push_back(port_block_start);
      end
      port_block_start = llr_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    bit core_in_reset;
    bit llr_in_reset;
    clk_edges++;
    core_in_reset = !core_sync2;
    llr_in_reset  = !core_llr_sync2;
    if (core_in_reset)
      armed = 1;

    if (armed) begin
      if (core_in_reset)
        core_reset();
      else if (llr_in_reset)
        llr_abort();

      // Memory BIST
      if (!core_in_reset) begin
        // A rising edge while a run is pending or running joins that run.
        // Within two edges of its end the pin's sampling decides, so the
        // tests keep a joining edge away from there.
        if (bist_start === 1'b1 && bist_pin_before === 1'b0 && bist_requested) begin
          bist_joins++;
          note($sformatf("BIST request joins the run requested %0d cycles ago", clk_edges - bist_request));
        end else if (bist_start === 1'b1 && bist_pin_before === 1'b0) begin
          bist_requested = 1;
          bist_blocking  = 0;
          bist_cleared   = 0;
          bist_request   = clk_edges;
          bist_begin     = clk_edges;
        end

        // A pending run starts once no block is in flight
        if (bist_requested && in_flight)
          bist_begin = clk_edges;
        if (bist_cleared && (bist_done !== 1'b0 || bist_fail !== 1'b0))
          report_error("bist_done or bist_fail is high after rst_n with no BIST request since");

        if (bist_requested && !bist_blocking && clk_edges >= bist_request + BIST_BLOCK_EDGES) begin
          bist_blocking = 1;
          if (bist_done !== 1'b0)
            report_error("bist_done still high after a new BIST request");
        end else if (bist_blocking && bist_done === 1'b1) begin
          bist_runs++;
          bist_requested = 0;
          bist_blocking  = 0;
          note($sformatf("BIST done after %0d cycles (%0d after it could start), bist_fail %b",
                         clk_edges - bist_request, clk_edges - bist_begin, bist_fail));
          if (clk_edges - bist_begin > BIST_MAX_EDGES)
            report_error($sformatf("BIST done %0d cycles after it could start, March C- takes %0d",
                                   clk_edges - bist_begin, BIST_MIN_EDGES));
          if (clk_edges - bist_request < BIST_MIN_EDGES)
            report_error($sformatf("BIST done after %0d cycles, March C- needs at least %0d",
                                   clk_edges - bist_request, BIST_MIN_EDGES));
          if (in_flight)
            report_error("BIST finished while a block is in flight");
        end else if (!bist_requested && bist_done === 1'b1 && bist_done_before === 1'b0) begin
          report_error("bist_done rose without a BIST request");
        end
        if (bist_done === 1'b1 && bist_fail !== bist_fail_wanted)
          report_error($sformatf("bist_fail is %b, the test expected %b", bist_fail, bist_fail_wanted));
      end

      take_beats();

      if (op_valid === 1'b1 && op_ready === 1'b1 && !core_in_reset)
        take_operation(op_data);

      if (hd_tvalid === 1'b1 && hd_tready === 1'b1 && !core_in_reset)
        take_output({hd_tuser, hd_tlast, hd_tdata});
    end

    bist_pin_before  = bist_start;
    bist_done_before = bist_done;
    core_sync2     = core_sync1;
    core_sync1     = rst_n;
    core_llr_sync2 = core_llr_sync1;
    core_llr_sync1 = llr_rst_n;
  end

endmodule
