// ============================================================================
// tdec_core_tb.sv
// Block-level bench of the core against the case files
// ============================================================================

`timescale 1ns/1ps

module tdec_core_tb;
  import tdec_pkg::*;

  localparam int CFG_FIELDS    = 15;
  localparam int MAX_LLR_BEATS = 3074;
  localparam int MAX_HD_BEATS  = 192;
  localparam int TIMEOUT       = 200000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n;
  config_t       cfg;
  logic          cfg_valid;
  bundle_t [5:0] bundles;
  logic          start;
  logic          block_done;
  logic          fifo_valid;
  logic [48:0]   fifo_data;
  logic          fifo_ready;
  logic          hd_tvalid;
  logic          hd_tready;
  logic [31:0]   hd_tdata;
  logic          hd_tlast;
  logic          hd_tuser;
  logic [12:0]   bist_not_zero;
  logic [12:0]   bist_not_one;

  always #5 clk = ~clk;

  tdec_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .llr_abort_n   (1'b1),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .bundles       (bundles),
    .start         (start),
    .block_done    (block_done),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .hd_tvalid     (hd_tvalid),
    .hd_tready     (hd_tready),
    .hd_tdata      (hd_tdata),
    .hd_tlast      (hd_tlast),
    .hd_tuser      (hd_tuser),
    .bist_cmd      ('0),
    .bist_not_zero (bist_not_zero),
    .bist_not_one  (bist_not_one)
  );

  // --------------------------------------------------------------------------
  // Cycle count and optional write-back trace
  // --------------------------------------------------------------------------

  longint cycle = 0;
  bit     trace = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (trace && dut.decode.write_back.valid) begin
      $display("WB %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
               dut.decode.write_back.position[0], dut.decode.write_back.position[1],
               $signed(dut.decode.write_back.extrinsic[0]), $signed(dut.decode.write_back.extrinsic[1]),
               dut.decode.write_back.hard[0], dut.decode.write_back.hard[1],
               dut.decode.write_back.ext_enable);
    end
    if (trace && dut.decode.read_path.branch_valid) begin
      $display("BR %0d %0d %0d %0d %0d %0d", dut.decode.sequencer.half, dut.decode.read_path.branch_address,
               $signed(dut.decode.read_path.branch_sysapr[0]), $signed(dut.decode.read_path.branch_parity_llr[0]),
               $signed(dut.decode.read_path.branch_sysapr[1]), $signed(dut.decode.read_path.branch_parity_llr[1]));
    end
    if (trace && dut.decode.prepare) begin
      $display("HALF %0d %0d", cycle, dut.decode.sequencer.half);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks, sampled on the rising edge and driven on the falling
  // --------------------------------------------------------------------------

  logic [19:0] cfg_words [CFG_FIELDS];
  logic [48:0] llr_words [MAX_LLR_BEATS];
  logic [33:0] hd_words  [MAX_HD_BEATS];
  string       block_name;
  string       suffixes [3] = '{"_cfg.hex", "_llr.hex", "_hd.hex"};
  int          errors = 0;
  int          stall_percent = 0;
  int          llr_beats = 0;
  int          hd_beats = 0;
  int          beat = 0;
  int          received = 0;
  bit          feeding = 1'b0;
  longint      last_beat_cycle;
  longint      last_output_cycle;
  longint      start_cycle = 0;
  longint      decode_start_cycle;
  longint      decode_done_cycle;

  always @(posedge clk) begin
    if (feeding && fifo_valid && fifo_ready) begin
      beat <= beat + 1;
      if (beat + 1 == llr_beats) begin
        last_beat_cycle <= cycle;
      end
    end
    if (hd_tvalid && hd_tready) begin
      if (received >= hd_beats || {hd_tuser, hd_tlast, hd_tdata} !== hd_words[received]) begin
        errors <= errors + 1;
        $display("MISMATCH %s beat %0d: got %09x expected %09x", block_name, received, {hd_tuser, hd_tlast, hd_tdata}, hd_words[received]);
      end
      if (hd_tlast) begin
        last_output_cycle <= cycle;
      end
      received <= received + 1;
    end
    if (dut.decode.start) begin
      decode_start_cycle <= cycle;
    end
    if (dut.decode.done) begin
      decode_done_cycle <= cycle;
    end
    if (rst_n && cycle - start_cycle > TIMEOUT) begin
      $display("TIMEOUT after %0d cycles, %0d beats loaded, %0d received", TIMEOUT, beat, received);
      $fatal(1, "FAIL");
    end
  end

  always @(negedge clk) begin
    fifo_valid <= feeding && (beat < llr_beats);
    fifo_data  <= llr_words[beat];
    hd_tready  <= ($urandom_range(99) >= stall_percent);
  end

  task static run_block(input string directory, input string name);
    block_name = name;
    foreach (suffixes[i]) begin
      int file;
      file = $fopen({directory, "/", name, suffixes[i]}, "r");
      if (file == 0) begin
        $fatal(1, "FAIL %s: cannot open %s/%s%s", name, directory, name, suffixes[i]);
      end
      $fclose(file);
    end
    cfg_words = '{default: '0};
    $readmemh({directory, "/", name, "_cfg.hex"}, cfg_words);
    $readmemh({directory, "/", name, "_llr.hex"}, llr_words);
    $readmemh({directory, "/", name, "_hd.hex"}, hd_words);
    if (cfg_words[6] == '0 || cfg_words[7] == '0) begin
      $fatal(1, "FAIL %s: configuration file without beat counts", name);
    end

    @(negedge clk);
    llr_beats        = int'(cfg_words[6]);
    hd_beats         = int'(cfg_words[7]);
    beat             = 0;
    received         = 0;
    cfg.block_size   = cfg_words[0][12:0];
    cfg.f1           = cfg_words[1][12:0];
    cfg.f2           = cfg_words[2][12:0];
    cfg.iterations   = cfg_words[3][3:0];
    cfg.window_count = cfg_words[4][7:0];
    cfg.scale        = cfg_words[5][3:0];
    cfg_valid        = 1'b1;
    // Entry fields from the file above the unit enables of each phase
    for (int slot = 0; slot < 6; slot++) begin
      bundles[slot]     = bundle_t'({cfg_words[9 + slot], (slot % 3 == 0) ? 5'b00011 : (slot % 3 == 1) ? 5'b01111 : 5'b11101});
      bundles[slot].ext = cfg_words[8][slot];
    end
    start       = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start   = 1'b0;
    feeding = 1'b1;

    wait (block_done);
    @(negedge clk);
    feeding = 1'b0;
    if (received != hd_beats) begin
      errors++;
      $display("MISMATCH %s: %0d beats received, %0d expected", name, received, hd_beats);
    end
    $display("BLOCK %s K=%0d iterations=%0d beats=%0d decode_cycles=%0d decoder_cycles=%0d", name, cfg_words[0], cfg_words[3], received,
             last_output_cycle - last_beat_cycle, decode_done_cycle - decode_start_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Cases from the plusargs, back to back
  // --------------------------------------------------------------------------

  initial begin
    string directory;
    string cases;
    string name;

    directory = "tests/cases";
    cases     = "k40_i1";
    void'($value$plusargs("cases=%s", directory));
    void'($value$plusargs("blocks=%s", cases));
    void'($value$plusargs("stall=%d", stall_percent));
    trace = $test$plusargs("trace");

    rst_n      = 1'b0;
    start      = 1'b0;
    cfg        = '0;
    cfg_valid  = 1'b0;
    bundles    = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Comma-separated block names
    name = "";
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        run_block(directory, name);
        name = "";
      end else begin
        name = {name, cases.substr(i, i)};
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL %0d mismatches", errors);
    end
    $display("PASS tdec_core_tb %s", cases);
    $finish;
  end

endmodule
