// ============================================================================
// tb_llr_load.sv
// Unit testbench of the LLR load and its framing
// ============================================================================

module tb_llr_load;
  import tdec_pkg::*;
  import tb_trellis_pkg::saturate;
  import tb_trellis_pkg::signed_bits;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              llr_abort_n = 1'b1;
  config_t           cfg = '0;
  logic              cfg_valid = 1'b0;
  logic              start = 1'b0;
  logic              done;
  logic              error;
  logic              fifo_valid;
  logic [48:0]       fifo_data;
  logic              fifo_ready;
  metric_t [1:0][7:0] tail_metrics;
  logic [5:0]        bank_wr_req;
  logic [5:0][9:0]   bank_wr_addr;
  logic [5:0][31:0]  bank_wr_data;
  logic [5:0][31:0]  bank_wr_mask;
  logic              p2_req;
  logic              p2_we;
  logic [9:0]        p2_addr;
  logic [63:0]       p2_wdata;
  logic [63:0]       p2_wmask;

  always #5 clk = !clk;

  tdec_llr_load dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .llr_abort_n  (llr_abort_n),
    .cfg          (cfg),
    .cfg_valid    (cfg_valid),
    .start        (start),
    .done         (done),
    .error        (error),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .tail_metrics (tail_metrics),
    .bank_wr_req  (bank_wr_req),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_wr_mask (bank_wr_mask),
    .p2_req       (p2_req),
    .p2_we        (p2_we),
    .p2_addr      (p2_addr),
    .p2_wdata     (p2_wdata),
    .p2_wmask     (p2_wmask)
  );

  // --------------------------------------------------------------------------
  // FIFO and memory models
  // --------------------------------------------------------------------------

  logic [48:0] queue [$];
  logic        offer;
  int          errors = 0;
  int          done_count = 0;
  int          error_count = 0;
  int          consumed = 0;
  int          gap_percent = 30;

  logic [31:0] bank [6][1024];
  logic [63:0] parity_memory [1024];

  assign fifo_valid = offer && (queue.size() != 0);
  assign fifo_data  = (queue.size() != 0) ? queue[0] : '0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // The head is popped on the falling edge after the transfer, so flops on a
  // gated clock sample the same head as those on clk.
  logic taken = 1'b0;

  always @(negedge clk) begin
    if (taken) begin
      void'(queue.pop_front());
      consumed++;
    end
  end

  always @(posedge clk) begin
    taken <= fifo_valid && fifo_ready;
    if (!llr_abort_n) queue.delete();
    offer <= ($urandom % 100 >= gap_percent);
    done_count  += int'(done);
    error_count += int'(error);
    if (done && error) fail("done and error together");
    for (int b = 0; b < 6; b++) begin
      if (bank_wr_req[b]) begin
        if (bank_wr_mask[b] != 32'hffffffff) fail($sformatf("bank %0d partial mask", b));
        bank[b][bank_wr_addr[b]] = bank_wr_data[b];
      end else if (bank_wr_addr[b] != '0 || bank_wr_data[b] != '0 || bank_wr_mask[b] != '0) begin
        fail($sformatf("bank %0d signals not 0 while idle", b));
      end
    end
    if (p2_req) begin
      if (!p2_we || p2_wmask != '1) fail("second-parity write not a full word write");
      parity_memory[p2_addr] = p2_wdata;
    end else if (p2_we || p2_addr != '0 || p2_wdata != '0 || p2_wmask != '0) begin
      fail("second-parity signals not 0 while idle");
    end
  end

  // --------------------------------------------------------------------------
  // Blocks
  // --------------------------------------------------------------------------

  logic [47:0] beats [$];

  task automatic make_block(input int block_size);
    beats.delete();
    for (int n = 0; n < block_size / 2 + 2; n++) beats.push_back({$urandom, $urandom});
  endtask

  // Beats of one block into the FIFO queue, tlast at the given beat (1-based, 0 for none)
  task automatic send_block(input int count, input int tlast_beat);
    for (int n = 0; n < count; n++) queue.push_back({1'(n + 1 == tlast_beat), beats[n % beats.size()]});
  endtask

  task automatic configure(input int block_size, input bit valid);
    cfg = '0;
    cfg.block_size   = 13'(block_size);
    cfg.f1           = 13'd3;
    cfg.f2           = 13'd10;
    cfg.iterations   = 4'd1;
    cfg.window_count = 8'((block_size + 127) / 128);
    cfg_valid        = valid;
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Wait for done or error; returns 1 for done
  task automatic wait_result(output bit was_done);
    int timeout;
    timeout = 0;
    while (!done && !error && timeout < 200000) begin
      @(posedge clk);
      #1;
      timeout++;
    end
    if (timeout >= 200000) fail("no done or error");
    was_done = done;
    @(posedge clk);
    #1;
  endtask

  function automatic int tail_reference(input logic [47:0] beat, input int state);
    int metric [8];
    int earlier [8];
    for (int s = 0; s < 8; s++) metric[s] = (s == 0) ? 0 : -START_OFFSET;
    for (int t = 2; t >= 0; t--) begin
      for (int s = 0; s < 8; s++) begin
        int u;
        int z;
        u = ((s >> 1) & 1) ^ (s & 1);
        z = ((s >> 2) & 1) ^ (s & 1);
        earlier[s] = metric[s >> 1] + (u ? 0 : saturate(signed_bits(int'(beat[16 * t +: 8]), 8), SYSAPR_WIDTH))
                                    + (z ? 0 : saturate(signed_bits(int'(beat[16 * t + 8 +: 8]), 8), PARITY_WIDTH));
      end
      metric = earlier;
    end
    return metric[state];
  endfunction

  task automatic check_stored(input int block_size);
    for (int p = 0; p < block_size; p++) begin
      logic [47:0] beat;
      logic [31:0] expected;
      logic [31:0] actual;
      beat = beats[p / 2];
      expected = (p % 2 == 0) ? {16'h0000, beat[15:8], beat[7:0]} : {16'h0000, beat[39:32], beat[31:24]};
      actual = bank[(p % 2) * 3 + p / 2048][(p % 2048) / 2];
      if (actual !== expected) fail($sformatf("position %0d bank word %h, expected %h", p, actual, expected));
      if (parity_memory[p / 8][8 * (p % 8) +: 8] !== ((p % 2 == 0) ? beat[23:16] : beat[47:40])) fail($sformatf("position %0d second parity", p));
    end
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < 8; s++) begin
        if (signed_bits(int'(tail_metrics[d][s]), W) != tail_reference(beats[block_size / 2 + d], s)) fail($sformatf("tail metric %0d state %0d", d, s));
      end
    end
  endtask

  task automatic expect_result(input string name, input bit expect_done, input int expect_consumed, input int block_size);
    bit was_done;


    wait_result(was_done);
    if (was_done != expect_done) fail($sformatf("%s: %s, expected %s", name, was_done ? "done" : "error", expect_done ? "done" : "error"));
    if (expect_consumed >= 0 && consumed != expect_consumed) fail($sformatf("%s: %0d beats consumed, expected %0d", name, consumed, expect_consumed));
    if (expect_done && was_done) check_stored(block_size);
    $display("  %-34s %s after %0d beats", name, was_done ? "done " : "error", consumed);
  endtask

  int sizes [6] = '{40, 48, 512, 1008, 4104, 6144};
  int size;
  int cut;

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Correct blocks with a random gap pattern
    foreach (sizes[i]) begin
      size = sizes[i];
      gap_percent = (i % 2 == 0) ? 0 : 40;
      make_block(size);
      configure(size, 1'b1);
      consumed = 0;
      send_block(size / 2 + 2, size / 2 + 2);
      pulse_start();
      expect_result($sformatf("K=%0d", size), 1'b1, size / 2 + 2, size);
    end

    // Next block already queued stays in the FIFO
    size = 512;
    make_block(size);
    configure(size, 1'b1);
    consumed = 0;
    send_block(size / 2 + 2, size / 2 + 2);
    send_block(5, 0);
    pulse_start();
    expect_result("K=512, next beats queued", 1'b1, size / 2 + 2, size);
    repeat (20) @(posedge clk);
    if (queue.size() != 5) fail($sformatf("next block's beats consumed, %0d left", queue.size()));
    queue.delete();

    // Early tlast on a data beat, on tail beat 1 and on beat 1
    foreach (sizes[i]) begin
      if (i > 2) break;
      size = sizes[i];
      make_block(size);
      configure(size, 1'b1);
      for (int c = 0; c < 3; c++) begin
        cut = (c == 0) ? 1 : (c == 1) ? 1 + int'($urandom % (size / 2)) : size / 2 + 1;
        consumed = 0;
        send_block(cut, cut);
        send_block(3, 0);
        pulse_start();
        expect_result($sformatf("K=%0d, tlast on beat %0d", size, cut), 1'b0, cut, size);
        queue.delete();
      end
    end

    // Missing tlast: discard through the next tlast
    size = 48;
    make_block(size);
    configure(size, 1'b1);
    consumed = 0;
    send_block(size / 2 + 2, 0);
    send_block(7, 7);
    send_block(2, 0);
    pulse_start();
    expect_result("K=48, tlast missing", 1'b0, size / 2 + 2 + 7, size);
    if (queue.size() != 2) fail("beats after the discarded tlast consumed");
    queue.delete();

    // Block after an error loads normally
    size = 40;
    make_block(size);
    configure(size, 1'b1);
    consumed = 0;
    send_block(size / 2 + 2, size / 2 + 2);
    pulse_start();
    expect_result("K=40 after an error", 1'b1, size / 2 + 2, size);

    // Invalid configuration: discard through tlast
    configure(44, 1'b0);
    make_block(44);
    consumed = 0;
    send_block(10, 10);
    send_block(3, 0);
    pulse_start();
    expect_result("invalid configuration", 1'b0, 10, 44);
    queue.delete();

    // LLR abort in mid-load, error only after release
    size = 512;
    make_block(size);
    configure(size, 1'b1);
    consumed = 0;
    send_block(size / 2 + 2, size / 2 + 2);
    pulse_start();
    repeat (60) @(posedge clk);
    #1 llr_abort_n = 1'b0;
    repeat (10) begin
      @(posedge clk);
      #1;
      if (error || done) fail("result while the abort is asserted");
      if (fifo_ready) fail("fifo_ready while the abort is asserted");
    end
    llr_abort_n = 1'b1;
    expect_result("LLR abort in mid-load", 1'b0, -1, size);

    // LLR abort asserted at start
    consumed = 0;
    llr_abort_n = 1'b0;
    pulse_start();
    repeat (5) @(posedge clk);
    #1 llr_abort_n = 1'b1;
    expect_result("LLR abort at start", 1'b0, 0, size);

    // LLR abort while discarding
    configure(44, 1'b0);
    consumed = 0;
    send_block(30, 0);
    pulse_start();
    repeat (20) @(posedge clk);
    #1 llr_abort_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 llr_abort_n = 1'b1;
    expect_result("LLR abort while discarding", 1'b0, -1, 44);

    // Final block after the aborts
    size = 1008;
    make_block(size);
    configure(size, 1'b1);
    consumed = 0;
    gap_percent = 20;
    send_block(size / 2 + 2, size / 2 + 2);
    pulse_start();
    expect_result("K=1008 after the aborts", 1'b1, size / 2 + 2, size);

    repeat (5) @(posedge clk);
    if (done_count != 9 || error_count != 14) fail($sformatf("%0d done and %0d error pulses, expected 9 and 14", done_count, error_count));
    if (errors == 0) $display("PASS tb_llr_load");
    else $fatal(1, "FAIL tb_llr_load: %0d errors", errors);
    $finish;
  end

endmodule
