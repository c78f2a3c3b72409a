// ============================================================================
// tdec_tb.sv
// Self-checking top-level testbench of the turbo decoder
// ============================================================================
`timescale 1ns / 1ps

module tdec_tb;
  import tdec_tb_pkg::*;

  localparam realtime LLR_HALF_PERIOD = 8.138;
  localparam realtime RESET_LENGTH    = 70.0;
  localparam int      DECODE_LIMIT    = 38400;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk        = 1'b0;
  logic        llr_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        llr_rst_n  = 1'b0;
  logic        op_valid;
  logic        op_ready;
  logic [63:0] op_data;
  logic        llr_tvalid;
  logic        llr_tready;
  logic [47:0] llr_tdata;
  logic        llr_tlast;
  logic        hd_tvalid;
  logic        hd_tready;
  logic [31:0] hd_tdata;
  logic        hd_tlast;
  logic        hd_tuser;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  real         period_ns     = 10.0;
  realtime     watchdog_ns   = 1_000_000.0;
  bit          check_answers = 1;
  bit          closing       = 0;
  int          expected_outcomes[$];

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------
  tdec dut (
    .clk        (clk),
    .llr_clk    (llr_clk),
    .rst_n      (rst_n),
    .llr_rst_n  (llr_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast),
    .hd_tvalid  (hd_tvalid),
    .hd_tready  (hd_tready),
    .hd_tdata   (hd_tdata),
    .hd_tlast   (hd_tlast),
    .hd_tuser   (hd_tuser),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  tdec_tb_sequencer u_sequencer (
    .clk      (clk),
    .op_ready (op_ready),
    .op_valid (op_valid),
    .op_data  (op_data)
  );

  tdec_tb_demapper u_demapper (
    .llr_clk    (llr_clk),
    .llr_tready (llr_tready),
    .llr_tvalid (llr_tvalid),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast)
  );

  tdec_tb_sink u_sink (
    .clk       (clk),
    .hd_tvalid (hd_tvalid),
    .hd_tready (hd_tready)
  );

  tdec_tb_protocol u_protocol (
    .clk        (clk),
    .llr_clk    (llr_clk),
    .rst_n      (rst_n),
    .llr_rst_n  (llr_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast),
    .hd_tvalid  (hd_tvalid),
    .hd_tready  (hd_tready),
    .hd_tdata   (hd_tdata),
    .hd_tlast   (hd_tlast),
    .hd_tuser   (hd_tuser),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  tdec_tb_scoreboard u_scoreboard (
    .clk        (clk),
    .llr_clk    (llr_clk),
    .rst_n      (rst_n),
    .llr_rst_n  (llr_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast),
    .hd_tvalid  (hd_tvalid),
    .hd_tready  (hd_tready),
    .hd_tdata   (hd_tdata),
    .hd_tlast   (hd_tlast),
    .hd_tuser   (hd_tuser),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The LLR clock starts off the core clock's grid, so no two edges ever coincide.
  initial begin
    #3.1;
    forever #(LLR_HALF_PERIOD) llr_clk = ~llr_clk;
  end

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------
  localparam logic [63:0] UNREAD = '1;

  logic [63:0] file_words[MAX_LLR_BEATS + 16];

  function automatic int read_vectors(input string path);
    int count;
    for (int i = 0; i < MAX_LLR_BEATS + 16; i++)
      file_words[i] = UNREAD;
    if (!file_exists(path)) begin
      report_error($sformatf("vector file %s is missing", path));
      return -1;
    end
    $readmemh(path, file_words);
    count = 0;
    while (count < MAX_LLR_BEATS + 16 && file_words[count] !== UNREAD)
      count++;
    return count;
  endfunction

  // Words of rf_malformed, each with its verdict in bit 64 (1 for well-formed)
  localparam int MAX_RF_WORDS = 64;

  logic [64:0] rf_words[MAX_RF_WORDS];
  int          rf_word_count = 0;

  task automatic load_rf_words();
    string path;
    path = "tests/cases/rf_malformed_words.hex";
    for (int i = 0; i < MAX_RF_WORDS; i++)
      rf_words[i] = '1;
    if (!file_exists(path)) begin
      report_error($sformatf("vector file %s is missing", path));
      return;
    end
    $readmemh(path, rf_words);
    rf_word_count = 0;
    while (rf_word_count < MAX_RF_WORDS && rf_words[rf_word_count] !== '1)
      rf_word_count++;
    if (rf_word_count == 0)
      report_error($sformatf("%s holds no words", path));
  endtask

  task automatic load_blocks();
    string prefix;
    int    count;
    bit    clean;
    for (int b = 0; b < BLOCKS; b++) begin
      prefix          = {"tests/cases/", block_names[b]};
      block_loaded[b] = 0;

      count = read_vectors({prefix, "_cfg.hex"});
      if (count < 0)
        continue;
      if (count != CFG_FIELDS) begin
        report_error($sformatf("%s_cfg.hex holds %0d values", prefix, count));
        continue;
      end
      for (int i = 0; i < CFG_FIELDS; i++)
        block_cfg[b][i] = int'(file_words[i][31:0]);
      if (llr_count(b) != block_cfg[b][CFG_K] / 2 + 2 || llr_count(b) > MAX_LLR_BEATS
          || hd_count(b) != (block_cfg[b][CFG_K] + 31) / 32)
        report_error($sformatf("%s_cfg.hex gives inconsistent beat counts", prefix));

      count = read_vectors({prefix, "_llr.hex"});
      if (count != llr_count(b))
        report_error($sformatf("%s_llr.hex holds %0d beats, expected %0d", prefix, count, llr_count(b)));
      for (int i = 0; i < llr_count(b); i++) begin
        llr_beats[b * MAX_LLR_BEATS + i] = file_words[i][48:0];
        if (file_words[i][48] != (i == llr_count(b) - 1))
          report_error($sformatf("%s_llr.hex beat %0d has a wrong tlast", prefix, i));
      end

      count = read_vectors({prefix, "_hd.hex"});
      if (count != hd_count(b))
        report_error($sformatf("%s_hd.hex holds %0d beats, expected %0d", prefix, count, hd_count(b)));
      for (int i = 0; i < hd_count(b); i++)
        hd_beats[b * MAX_HD_BEATS + i] = file_words[i][33:0];

      count = read_vectors({prefix, "_info.hex"});
      if (count != hd_count(b))
        report_error($sformatf("%s_info.hex holds %0d words, expected %0d", prefix, count, hd_count(b)));
      clean = 1;
      for (int i = 0; i < hd_count(b); i++) begin
        info_beats[b * MAX_HD_BEATS + i] = file_words[i][31:0];
        if (hd_beat(b, i)[31:0] !== file_words[i][31:0])
          clean = 0;
      end
      block_clean[b]  = clean;
      block_loaded[b] = 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test helpers
  // --------------------------------------------------------------------------
  task automatic expect_block(input int block);
    expected_outcomes.push_back(block);
  endtask

  task automatic expect_error();
    expected_outcomes.push_back(-1);
  endtask

  task automatic close_bench();
    int seen;
    if (closing)
      return;
    closing = 1;
    seen    = u_scoreboard.outcomes.size();
    if (check_answers && seen != expected_outcomes.size())
      report_error($sformatf("%0d blocks answered, the test expected %0d", seen,
                             expected_outcomes.size()));
    for (int i = 0; check_answers && i < seen && i < expected_outcomes.size(); i++)
      if (u_scoreboard.outcomes[i] != expected_outcomes[i])
        report_error($sformatf("answer %0d was %s, the test expected %s", i,
                               u_scoreboard.outcome_name(u_scoreboard.outcomes[i]),
                               u_scoreboard.outcome_name(expected_outcomes[i])));
    if (u_scoreboard.stream.size() != 0)
      report_error($sformatf("%0d accepted LLR beats were never loaded", u_scoreboard.stream.size()));
    if (u_demapper.accepted != u_scoreboard.llr_accepted)
      report_error("LLR beat counts of the demapper and the port differ");

    @(negedge clk);
    #1;
    note($sformatf("LLR beats accepted at the port %0d (%0d while a reset pin was low)",
                   u_scoreboard.llr_accepted, u_scoreboard.llr_dropped));
    note($sformatf("operation words accepted %0d (%0d malformed), loads %0d", u_scoreboard.ops_accepted,
                   u_scoreboard.malformed_words, u_scoreboard.loads));
    note($sformatf("blocks decoded %0d, error beats %0d, blocks aborted %0d, hd beats %0d, BIST runs %0d",
                   u_scoreboard.normal_blocks, u_scoreboard.error_beats, u_scoreboard.aborted_blocks,
                   u_scoreboard.hd_transfers, u_scoreboard.bist_runs));
    if (error_count == 0) begin
      bench_closed = 1;
      $display("BENCH PASS");
    end else begin
      bench_closed = 1;
      $display("tb: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic wait_quiet(input realtime limit_ns);
    int      quiet;
    realtime deadline;
    quiet    = 0;
    deadline = $realtime + limit_ns;
    while (quiet < 20) begin
      @(posedge clk);
      if (u_sequencer.idle() && u_demapper.idle() && !u_scoreboard.busy())
        quiet++;
      else
        quiet = 0;
      if ($realtime > deadline) begin
        report_error($sformatf("traffic did not finish in time (%0d words and %0d beats waiting, load state %s)",
                               u_sequencer.words.size(), u_demapper.beats.size(),
                               u_scoreboard.load_state.name()));
        close_bench();
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Until the load in flight has taken the given number of beats
  task automatic wait_load_beats(input int beats);
    realtime deadline;
    deadline = $realtime + 200_000.0;
    do begin
      @(posedge clk);
      if ($realtime > deadline) begin
        report_error("load did not progress");
        close_bench();
      end
    end while (!(u_scoreboard.collecting() && u_scoreboard.load_taken >= beats));
  endtask

  // Until the block in flight is complete at the ports and the given number of its
  // output beats has moved
  task automatic wait_output_beats(input int beats);
    realtime deadline;
    deadline = $realtime + 400_000.0;
    do begin
      @(posedge clk);
      if ($realtime > deadline) begin
        report_error("block output did not progress");
        close_bench();
      end
    end while (!(u_scoreboard.sending() && u_scoreboard.expect_index >= beats));
  endtask

  task automatic wait_answers();
    realtime deadline;
    deadline = $realtime + 400_000.0;
    while (u_scoreboard.outcomes.size() < expected_outcomes.size()) begin
      @(posedge clk);
      if ($realtime > deadline) begin
        report_error("expected answers did not arrive in time");
        close_bench();
      end
    end
  endtask

  task automatic wait_bist_runs(input int runs);
    realtime deadline;
    deadline = $realtime + 400_000.0;
    while (u_scoreboard.bist_runs < runs) begin
      @(posedge clk);
      if ($realtime > deadline) begin
        report_error("BIST did not finish in time");
        close_bench();
      end
    end
  endtask

  task automatic request_bist();
    @(posedge clk);
    #2.0;
    bist_start = 1'b1;
    wait_cycles(4);
    #2.0;
    bist_start = 1'b0;
  endtask

  // Until the given number of cycles after the sampled edge of the last new request
  task automatic wait_bist_cycles(input int cycles);
    while (u_scoreboard.clk_edges < u_scoreboard.bist_request + cycles)
      @(posedge clk);
  endtask

  // Nothing may follow a run that a second request joined
  task automatic check_single_run(input int runs, input int joins);
    wait_bist_runs(runs);
    wait_cycles(30);
    if (u_scoreboard.bist_joins != joins)
      report_error($sformatf("%0d BIST requests joined a run, the test made %0d", u_scoreboard.bist_joins, joins));
    if (u_scoreboard.bist_runs != runs || bist_done !== 1'b1 || op_ready !== 1'b1)
      report_error("a BIST request that joined a run started another one");
  endtask

  // After a reset the next load takes whatever is left of a block cut by it.
  task automatic load_after_reset(input int block);
    if (u_scoreboard.fragment_pending()) begin
      u_sequencer.push(load_word());
      expect_error();
    end
    u_sequencer.push(load_word());
    expect_block(block);
  endtask

  // rst_n, llr_rst_n or both for the minimum length; a CONFIG waits on the
  // operation port whenever the core is reset.
  task automatic pulse_reset(input bit core, input bit llr, input int config_block);
    if (core)
      rst_n = 1'b0;
    if (llr)
      llr_rst_n = 1'b0;
    if (core)
      u_sequencer.push(config_word(config_block));
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    llr_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint  cycles;
    realtime idle_start;
    u_sequencer.push_block(WL_A);
    u_sequencer.push_block(WL_B);
    u_demapper.push_block(WL_A);
    u_demapper.push_block(WL_B);
    expect_block(WL_A);
    expect_block(WL_B);
    wait_quiet(1_500_000.0);
    if (u_scoreboard.outcomes.size() == 2) begin
      cycles = u_scoreboard.outcome_cycles[0];
      if (u_scoreboard.outcome_cycles[1] > cycles)
        cycles = u_scoreboard.outcome_cycles[1];
      $display("FIGURE decode_cycles %0d", cycles);
      if (cycles > DECODE_LIMIT)
        report_error($sformatf("decode takes %0d cycles, the limit is %0d", cycles, DECODE_LIMIT));
      $display("FIGURE busy_start_ns %0d", longint'(u_scoreboard.outcome_start[0]));
      $display("FIGURE busy_end_ns %0d", longint'(u_scoreboard.outcome_end[1]));
    end
    wait_cycles(100);
    idle_start = $realtime;
    wait_cycles(500);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  task automatic test_blocks();
    int order[8] = '{K40_I1, K40_I8, K1008_I8, K512_I4, K1008_I2, K6144_SAT, K6144_I2, K40_TAILS};
    u_sequencer.push(nop_word());
    foreach (order[i]) begin
      u_sequencer.push_block(order[i]);
      u_demapper.push_block(order[i]);
      expect_block(order[i]);
    end
    wait_quiet(1_000_000.0);
  endtask

  task automatic test_flow();
    logic [63:0] word;
    u_sink.ready_percent     = 60;
    u_demapper.gap_percent   = 30;
    u_sequencer.gap_percent  = 25;

    // Words offered during the first block wait for it to finish
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    expect_block(K512_I4);
    u_sequencer.push(config_word(K40_I8));

    // Malformed words change nothing
    word     = config_word(K512_I4);
    word[55] = 1'b1;
    u_sequencer.push(word);
    word     = config_word(K40_I1);
    word[59] = 1'b1;
    u_sequencer.push(word);
    u_sequencer.push({4'h5, 60'd0});
    u_sequencer.push({4'hF, 60'h0000_0000_0000_123});
    u_sequencer.push(64'h0000_0000_0000_0080);
    word     = bundle_word(1, BUNDLE_STEADY & ~BUNDLE_EXT);
    word[5]  = 1'b1;
    u_sequencer.push(word);
    word     = bundle_word(1, BUNDLE_STEADY & ~BUNDLE_EXT);
    word[40] = 1'b1;
    u_sequencer.push(word);
    u_sequencer.push(bundle_word(6, BUNDLE_STEADY));
    u_sequencer.push(bundle_word(7, BUNDLE_STEADY));
    u_sequencer.push(bundle_word(0, BUNDLE_PROLOGUE | BUNDLE_EXT));
    u_sequencer.push(bundle_word(4, BUNDLE_STEADY | BUNDLE_TAIL));
    u_sequencer.push(bundle_word(1, BUNDLE_STEADY & ~BUNDLE_BM));
    u_sequencer.push(load_word() | 64'h1);
    u_sequencer.push(load_word() | (64'h1 << 59));
    u_sequencer.push(load_word());
    u_demapper.push_block(K40_I8);
    expect_block(K40_I8);

    // Extrinsic write-back off in slot 1, for one block only
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    expect_block(K512_I4);
    u_sequencer.push(bundle_word(1, BUNDLE_STEADY & ~BUNDLE_EXT));
    u_sequencer.push_block(K512_EXT0);
    u_demapper.push_block(K512_EXT0);
    expect_block(K512_EXT0);
    u_sequencer.push(bundle_word(1, BUNDLE_STEADY));
    u_sequencer.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    expect_block(K40_I1);

    wait_quiet(400_000.0);
    if (u_scoreboard.malformed_words != 14)
      report_error($sformatf("%0d malformed words seen, 14 sent", u_scoreboard.malformed_words));
  endtask

  task automatic test_framing();
    logic [63:0] bad[$];
    logic [63:0] word;
    u_sink.ready_percent   = 80;
    u_demapper.gap_percent = 15;

    // LOAD before any CONFIG
    u_sequencer.push(load_word());
    u_demapper.push_block(K40_I1);
    expect_error();
    u_sequencer.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    expect_block(K40_I1);

    // llr_tlast early, on the first beat and one beat early
    u_sequencer.push_block(K40_I8);
    u_demapper.push_early_tlast(K40_I8, 10);
    expect_error();
    u_sequencer.push(load_word());
    u_demapper.push_early_tlast(K40_I8, 1);
    expect_error();
    u_sequencer.push(load_word());
    u_demapper.push_early_tlast(K40_I8, llr_count(K40_I8) - 1);
    expect_error();
    u_sequencer.push(load_word());
    u_demapper.push_block(K40_I8);
    expect_block(K40_I8);

    // llr_tlast late, one beat and three beats
    u_sequencer.push_block(K40_I1);
    u_demapper.push_late_tlast(K40_I1, 1);
    expect_error();
    u_sequencer.push(load_word());
    u_demapper.push_late_tlast(K40_I1, 3);
    expect_error();
    u_sequencer.push(load_word());
    u_demapper.push_block(K40_I1);
    expect_block(K40_I1);

    // Block size different from the block sent
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K40_I1);
    expect_error();
    u_sequencer.push_block(K40_I1);
    u_demapper.push_block(K512_I4);
    expect_error();
    u_sequencer.push(load_word());
    u_demapper.push_block(K40_I1);
    expect_block(K40_I1);

    // CONFIG with one invalid field
    bad.push_back(config_fields(44, 3, 10, 1, 1, 11));
    bad.push_back(config_fields(32, 3, 10, 1, 1, 11));
    bad.push_back(config_fields(6152, 3, 10, 1, 49, 11));
    bad.push_back(config_fields(40, 4, 10, 1, 1, 11));
    bad.push_back(config_fields(40, 41, 10, 1, 1, 11));
    bad.push_back(config_fields(40, 3, 11, 1, 1, 11));
    bad.push_back(config_fields(40, 3, 40, 1, 1, 11));
    bad.push_back(config_fields(40, 3, 10, 0, 1, 11));
    bad.push_back(config_fields(40, 3, 10, 9, 1, 11));
    bad.push_back(config_fields(40, 3, 10, 1, 2, 11));
    bad.push_back(config_fields(40, 3, 10, 1, 0, 11));
    foreach (bad[i]) begin
      word = bad[i];
      if (config_is_valid(word))
        report_error($sformatf("bench: CONFIG %016h is meant to be invalid", word));
      u_sequencer.push(word);
      u_sequencer.push(load_word());
      u_demapper.push_block(K40_I1);
      expect_error();
      u_sequencer.push_block(K40_I1);
      u_demapper.push_block(K40_I1);
      expect_block(K40_I1);
    end

    wait_quiet(400_000.0);
  endtask

  task automatic test_stall();
    u_sequencer.push_block(K1008_I8);
    u_demapper.push_block(K1008_I8);
    expect_block(K1008_I8);
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    expect_block(K512_I4);
    u_sink.beats         = 0;
    u_sink.stall_at_beat = 20;
    u_sink.stall_cycles  = 6500;
    wait_output_beats(20);
    note($sformatf("output stalled after %0d beats", u_sink.beats));
    wait_cycles(6000);
    if (u_scoreboard.expect_index != 20 || u_scoreboard.loads != 1)
      report_error("the stalled block did not hold its output");
    note($sformatf("LLR beats accepted during the stall %0d", u_scoreboard.llr_accepted - llr_count(K1008_I8)));
    wait_quiet(400_000.0);
  endtask

  task automatic test_bist();
    int leads[2] = '{5, 3};
    // BIST alone, joined by a request early in the run and by one during
    // the drain of its last compares, 9 to 10 cycles before bist_done rises
    request_bist();
    wait_bist_cycles(3000);
    request_bist();
    wait_bist_cycles(10247);
    request_bist();
    check_single_run(1, 2);

    // A LOAD offered while BIST is pending waits for it
    u_sequencer.push(config_word(K40_I1));
    wait_quiet(10_000.0);
    request_bist();
    wait_cycles(10);
    u_sequencer.push(load_word());
    u_demapper.push_block(K40_I1);
    expect_block(K40_I1);
    wait_bist_runs(2);
    wait_quiet(100_000.0);

    // BIST requested during a decode runs after the block
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    expect_block(K512_I4);
    wait_output_beats(0);
    request_bist();
    wait_cycles(20);
    request_bist();
    wait_quiet(400_000.0);
    check_single_run(3, 3);

    // rst_n stops a BIST run
    request_bist();
    wait_cycles(2000);
    pulse_reset(1, 0, K512_I4);
    u_sequencer.push(load_word());
    u_demapper.push_block(K512_I4);
    expect_block(K512_I4);
    wait_quiet(400_000.0);
    if (u_scoreboard.bist_runs != 3)
      report_error("BIST finished although rst_n stopped it");

    // BIST request and LOAD close together, so that either may go first
    foreach (leads[i]) begin
      u_sequencer.push(config_word(K40_I1));
      wait_quiet(10_000.0);
      u_demapper.push_block(K40_I1);
      expect_block(K40_I1);
      fork
        request_bist();
      join_none
      wait_cycles(leads[i]);
      u_sequencer.push(load_word());
      wait_bist_runs(4 + i);
      wait_quiet(100_000.0);
    end

    // rst_n after a completed run clears both outputs, and the next run passes
    wait_cycles(100);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      report_error("bist_done did not stay high with bist_fail low after the run");

    // No CONFIG is offered here: an idle core would accept it in the two edges
    // before the synchronized reset acts, and then lose it.
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_cycles(100);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      report_error("bist_done or bist_fail is not 0 after rst_n");
    request_bist();
    wait_bist_runs(6);
    u_sequencer.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    expect_block(K40_I1);
    wait_quiet(100_000.0);
  endtask

  // A stuck read-data bit in each macro in turn must fail BIST, alternately
  // stuck at 0 and at 1 so that both compare outputs of the wrappers are used
  task automatic test_bist_fault();
    realtime deadline;
    if (tdec_tb_fault_pkg::hooks != tdec_tb_fault_pkg::MACROS) begin
      report_error($sformatf("%0d macro fault hooks are bound, the test needs %0d",
                             tdec_tb_fault_pkg::hooks, tdec_tb_fault_pkg::MACROS));
      close_bench();
    end
    for (int i = 0; i < tdec_tb_fault_pkg::MACROS; i++) begin
      tdec_tb_fault_pkg::stuck_value = 1'(i % 2);
      tdec_tb_fault_pkg::target      = tdec_tb_fault_pkg::MACRO_NAMES[i];
      u_scoreboard.bist_fail_wanted  = 1'b1;
      request_bist();
      wait_bist_runs(i + 1);
      if (bist_fail !== 1'b1)
        report_error($sformatf("BIST passed with read bit 0 of %s stuck at %b",
                               tdec_tb_fault_pkg::target, tdec_tb_fault_pkg::stuck_value));
      else
        note($sformatf("BIST failed with read bit 0 of %s stuck at %b",
                       tdec_tb_fault_pkg::target, tdec_tb_fault_pkg::stuck_value));
      tdec_tb_fault_pkg::target = "";
    end

    // Fault released, the next run passes
    request_bist();
    deadline = $realtime + 1_000.0;
    while (bist_done !== 1'b0 && $realtime < deadline)
      @(posedge clk);
    u_scoreboard.bist_fail_wanted = 1'b0;
    wait_bist_runs(tdec_tb_fault_pkg::MACROS + 1);
    if (bist_fail !== 1'b0)
      report_error("BIST failed after the fault was released");
  endtask

  task automatic test_resets();
    // rst_n during a decode, beats of the next block waiting in the FIFO
    u_sequencer.push_block(K1008_I8);
    u_demapper.push_block(K1008_I8);
    u_demapper.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    wait_output_beats(0);
    wait_cycles(300);
    pulse_reset(1, 0, K40_I1);
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);

    // rst_n during a load
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    u_demapper.push_block(K40_I1);
    wait_load_beats(100);
    pulse_reset(1, 0, K40_I1);
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);

    // rst_n during output, under back-pressure
    u_sink.ready_percent = 30;
    u_sequencer.push_block(K1008_I8);
    u_demapper.push_block(K1008_I8);
    u_demapper.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    wait_output_beats(10);
    pulse_reset(1, 0, K40_I1);
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);
    u_sink.ready_percent = 100;

    // llr_rst_n during a load keeps the configuration
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    expect_error();
    wait_load_beats(100);
    pulse_reset(0, 1, 0);
    wait_cycles(4);
    load_after_reset(K512_I4);
    wait_quiet(100_000.0);

    // llr_rst_n during a decode and again during its output
    u_sink.ready_percent = 30;
    u_sequencer.push_block(K1008_I8);
    u_demapper.push_block(K1008_I8);
    u_demapper.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    expect_block(K1008_I8);
    wait_output_beats(0);
    wait_cycles(300);
    pulse_reset(0, 1, 0);
    wait_output_beats(5);
    pulse_reset(0, 1, 0);
    wait_answers();
    u_sink.ready_percent = 100;
    u_sequencer.push(config_word(K40_I1));
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);

    // llr_rst_n while idle with beats waiting, then a load
    u_demapper.push_block(K40_I1);
    u_demapper.push_block(K40_I1);
    wait_cycles(100);
    pulse_reset(0, 1, 0);
    wait_cycles(4);
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);

    // llr_rst_n while idle, a block offered from the first cycle after it
    llr_rst_n = 1'b0;
    #(40.0);
    u_demapper.push_block(K40_I1);
    #(RESET_LENGTH - 40.0);
    llr_rst_n = 1'b1;
    wait_cycles(4);
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);

    // Both pins during a load
    u_sequencer.push_block(K512_I4);
    u_demapper.push_block(K512_I4);
    u_demapper.push_block(K40_I1);
    wait_load_beats(60);
    pulse_reset(1, 1, K40_I1);
    load_after_reset(K40_I1);
    wait_quiet(100_000.0);

    // rst_n while idle, a block and a CONFIG offered from the first cycle after it
    rst_n = 1'b0;
    #(40.0);
    u_demapper.push_block(K512_I4);
    u_sequencer.push(config_word(K512_I4));
    #(RESET_LENGTH - 40.0);
    rst_n = 1'b1;
    load_after_reset(K512_I4);
    wait_quiet(100_000.0);
  endtask

  // Each reset swept over one LLR clock period during a load, in 0.5 ns steps
  task automatic test_reset_sweep();
    bit core;
    bit llr;
    for (int kind = 0; kind < 3; kind++) begin
      core = (kind != 1);
      llr  = (kind != 0);
      for (int step = 0; step < 34; step++) begin
        if (core || step == 0)
          u_sequencer.push(config_word(K40_I1));
        u_sequencer.push(load_word());
        u_demapper.push_block(K40_I1);
        u_demapper.push_block(K40_I1);
        if (llr && !core)
          expect_error();
        wait_load_beats(6);
        @(posedge llr_clk);
        #(0.37 + 0.5 * step);
        pulse_reset(core, llr, K40_I1);
        wait_cycles(4);
        load_after_reset(K40_I1);
        wait_quiet(100_000.0);
      end
    end

    // rst_n swept over one core clock period while operation words stream in
    for (int step = 0; step < 14; step++) begin
      for (int i = 0; i < 12; i++)
        u_sequencer.push((i % 2 != 0) ? nop_word() : bundle_word(1 + 3 * (i % 4 == 0), BUNDLE_STEADY));
      wait_cycles(5);
      #(0.29 + 0.75 * step);
      pulse_reset(1, 0, K40_I1);
      u_sequencer.push(load_word());
      u_demapper.push_block(K40_I1);
      expect_block(K40_I1);
      wait_quiet(100_000.0);
    end
  endtask

  // Leftovers of resets get a load that discards them, and a load left without
  // beats gets a one-beat block.
  task automatic settle(input realtime limit_ns);
    int      quiet;
    int      starved;
    realtime deadline;
    quiet    = 0;
    starved  = 0;
    deadline = $realtime + limit_ns;
    while (quiet < 20) begin
      @(posedge clk);
      if (u_scoreboard.busy() && !u_scoreboard.sending() && u_demapper.idle()
          && u_scoreboard.stream.size() == 0)
        starved++;
      else
        starved = 0;
      if (starved > 200) begin
        u_demapper.push_early_tlast(K40_I1, 1);
        starved = 0;
      end
      if (u_sequencer.idle() && !u_scoreboard.busy()
          && (!u_demapper.idle() || u_scoreboard.stream.size() != 0)) begin
        u_sequencer.push(config_fields(44, 3, 10, 1, 1, 11));
        u_sequencer.push(load_word());
        quiet = 0;
      end else if (u_sequencer.idle() && u_demapper.idle() && !u_scoreboard.busy()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if ($realtime > deadline) begin
        report_error($sformatf("traffic did not settle (load state %s)", u_scoreboard.load_state.name()));
        close_bench();
      end
    end
  endtask

  task automatic random_reset();
    int  kind;
    bit  core;
    bit  llr;
    kind = int'(next_random() % 3);
    core = (kind != 1);
    llr  = (kind != 0);
    u_sequencer.hold = 1;
    #(0.1 * (next_random() % 170));

    // An llr_rst_n alone that meets a load's last beats, or a LOAD accepted during
    // it, may end either way, and the scoreboard predicts one, so it is skipped.
    if (llr && !core && u_scoreboard.in_flight
        && u_scoreboard.clk_edges - u_scoreboard.last_tlast_edge < 80) begin
      u_sequencer.hold = 0;
      return;
    end
    if (llr && !core && op_valid && decode_op(op_data) == OP_LOAD) begin
      u_sequencer.hold = 0;
      return;
    end
    if (core)
      rst_n = 1'b0;
    if (llr)
      llr_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    llr_rst_n = 1'b1;
    wait_cycles(4);
    u_sequencer.hold = 0;
  endtask

  function automatic logic [63:0] malformed_word();
    logic [63:0] word;
    case (next_random() % 4)
      0:       word = {4'h4 + 4'(next_random() % 12), 60'(next_random())};
      1:       word = load_word() | (64'h1 << (next_random() % 60));
      2:       word = config_word(K40_I1) | (64'h1 << (55 + next_random() % 5));
      default: begin
        // Reserved bit, a steady TD that is not 0, or a steady BD of 0
        word = bundle_word(1, BUNDLE_STEADY);
        case (next_random() % 3)
          0:       word = word | (64'h1 << (33 + next_random() % 27));
          1:       word[32:29] = 4'(1 + next_random() % 15);
          default: word[24:21] = 4'd0;
        endcase
      end
    endcase
    return word;
  endfunction

  // Random traffic, framing faults and resets; the scoreboard alone predicts the answers.
  // Blocks of one size carry the same LLRs here, so a reset that moves blocks between
  // loads leaves the answers predictable, except for a stretch of a longer block that
  // happens to be framed correctly, whose form alone is checked.
  task automatic test_random();
    int          choices[6] = '{K40_I1, K512_I4, K512_EXT0, K40_I1, K1008_I2, K1008_I8};
    int          block;
    int          other;
    int          shape;
    logic [63:0] word;
    check_answers               = 0;
    u_scoreboard.allow_unknown  = 1;
    for (int episode = 0; episode < 30; episode++) begin
      u_sink.ready_percent    = (next_random() % 4 == 0) ? 100 : 30 + int'(next_random() % 70);
      u_demapper.gap_percent  = int'(next_random() % 40);
      u_sequencer.gap_percent = int'(next_random() % 40);
      block = choices[next_random() % (episode % 5 == 0 ? 6 : 5)];
      other = (block_cfg[block][CFG_K] == 40) ? K512_I4 : K40_I1;
      shape = int'(next_random() % 10);

      u_sequencer.push(bundle_word(1, block == K512_EXT0 ? BUNDLE_STEADY & ~BUNDLE_EXT : BUNDLE_STEADY));
      if (next_random() % 3 == 0)
        u_sequencer.push(malformed_word());
      case (shape)
        0: begin
          word = config_word(block);
          word[42:39] = 4'd0;
          u_sequencer.push(word);
          u_sequencer.push(load_word());
          u_demapper.push_block(block);
        end
        1: begin
          u_sequencer.push_block(block);
          u_demapper.push_early_tlast(block, 1 + int'(next_random() % (llr_count(block) - 1)));
        end
        2: begin
          u_sequencer.push_block(block);
          u_demapper.push_late_tlast(block, 1 + int'(next_random() % 3));
        end
        3: begin
          u_sequencer.push_block(other);
          u_demapper.push_block(block);
        end
        default: begin
          u_sequencer.push_block(block);
          u_demapper.push_block(block);
        end
      endcase

      if (next_random() % 100 < 40) begin
        wait_cycles(int'(next_random() % 1500));
        random_reset();
        settle(400_000.0);
      end else if (episode % 4 == 3) begin
        settle(400_000.0);
      end
    end
    settle(400_000.0);

    u_sink.ready_percent    = 100;
    u_demapper.gap_percent  = 0;
    u_sequencer.gap_percent = 0;
    u_sequencer.push(bundle_word(1, BUNDLE_STEADY));
    u_sequencer.push_block(K40_I8);
    u_demapper.push_block(K40_I8);
    settle(100_000.0);
    if (u_scoreboard.outcomes.size() == 0 || u_scoreboard.outcomes[$] != K40_I8)
      report_error("the last block after random traffic was not decoded");
    note($sformatf("random traffic: %0d blocks decoded, %0d error beats, %0d blocks aborted, %0d unknown",
                   u_scoreboard.normal_blocks, u_scoreboard.error_beats, u_scoreboard.aborted_blocks,
                   u_scoreboard.unknown_blocks));
  endtask

  // Six BUNDLE words that set the block's allocation and EXT bits
  task automatic push_allocation(input int block);
    logic [4:0] bits;
    for (int slot = 0; slot < 6; slot++) begin
      bits    = standard_bundle(slot % 3);
      bits[3] = block_cfg[block][CFG_EXT_MASK][slot];
      u_sequencer.push(bundle_entries_word(slot, bits, block_cfg[block][CFG_ENTRIES + slot][19:0]));
    end
  endtask

  task automatic run_allocated(input int block);
    push_allocation(block);
    u_sequencer.push_block(block);
    u_demapper.push_block(block);
    expect_block(block);
  endtask

  // Blocks in the order of RF_SEQUENCE in model/gen_cases.py, from the
  // power-on reset, because rf_unwritten, rf_carry and rf_order read entries
  // that earlier blocks of this order leave behind.
  task automatic test_rf();
    int malformed_sent;
    int malformed_before;
    run_allocated(RF_UNWRITTEN);
    run_allocated(RF_PERMUTED);

    // Standard program sent explicitly
    run_allocated(K1008_I2);
    run_allocated(K40_I1);

    // Malformed words leave their slots as the legal ones set them
    wait_quiet(400_000.0);
    malformed_before = u_scoreboard.malformed_words;
    malformed_sent   = 0;
    for (int i = 0; i < rf_word_count; i++) begin
      if ((decode_op(rf_words[i][63:0]) == OP_BUNDLE) != rf_words[i][64])
        report_error($sformatf("bench: BUNDLE %016h judged apart from the model", rf_words[i][63:0]));
      malformed_sent += !rf_words[i][64];
      u_sequencer.push(rf_words[i][63:0]);
    end
    u_sequencer.push_block(RF_MALFORMED);
    u_demapper.push_block(RF_MALFORMED);
    expect_block(RF_MALFORMED);
    wait_quiet(400_000.0);
    if (u_scoreboard.malformed_words - malformed_before != malformed_sent || malformed_sent == 0)
      report_error($sformatf("%0d malformed words seen, %0d sent",
                             u_scoreboard.malformed_words - malformed_before, malformed_sent));

    run_allocated(RF_TAIL_SHARED);
    run_allocated(RF_CARRY);
    run_allocated(RF_ORDER);
    wait_quiet(400_000.0);

    // rst_n clears the entries that rf_permuted wrote. The words follow the
    // reset, because an idle core could take a CONFIG in the edges before the
    // synchronized reset acts.
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_cycles(4);
    run_allocated(RF_UNWRITTEN);
    wait_quiet(400_000.0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string       name;
    int unsigned seed;
    name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    test_name = name;
    seed_random(seed);
    load_blocks();
    load_rf_words();

    // Power-on reset of both domains at the minimum length
    rst_n     = 1'b0;
    llr_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    llr_rst_n = 1'b1;
    wait_cycles(5);

    case (name)
      "workload":    begin watchdog_ns = 2_000_000.0; test_workload();    end
      "blocks":      begin watchdog_ns = 2_000_000.0; test_blocks();      end
      "flow":        test_flow();
      "framing":     test_framing();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "bist":        begin watchdog_ns = 2_000_000.0; test_bist(); end
      "bist_fault":  begin watchdog_ns = 2_000_000.0; test_bist_fault(); end
      "random":      test_random();
      "stall":       test_stall();
      "rf":          begin watchdog_ns = 2_000_000.0; test_rf(); end
      default:       report_error($sformatf("unknown test %s", name));
    endcase
    close_bench();
  end

  // Watchdog
  initial begin
    while ($realtime < watchdog_ns)
      #(10_000.0);
    report_error($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    close_bench();
  end

endmodule
