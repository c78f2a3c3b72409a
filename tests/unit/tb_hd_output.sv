// ============================================================================
// tb_hd_output.sv
// Unit testbench of the hard-decision output
// ============================================================================

module tb_hd_output;
  import tdec_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [12:0]     block_size = '0;
  logic            start = 1'b0;
  logic            send_error = 1'b0;
  logic            done;
  logic [1:0]      mem_req;
  logic [1:0][7:0] mem_addr;
  logic [1:0][47:0] mem_rdata = '0;
  logic            hd_tvalid;
  logic            hd_tready = 1'b0;
  logic [31:0]     hd_tdata;
  logic            hd_tlast;
  logic            hd_tuser;

  always #5 clk = !clk;

  tdec_hd_output dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .block_size (block_size),
    .start      (start),
    .send_error (send_error),
    .done       (done),
    .mem_req    (mem_req),
    .mem_addr   (mem_addr),
    .mem_rdata  (mem_rdata),
    .hd_tvalid  (hd_tvalid),
    .hd_tready  (hd_tready),
    .hd_tdata   (hd_tdata),
    .hd_tlast   (hd_tlast),
    .hd_tuser   (hd_tuser)
  );

  // --------------------------------------------------------------------------
  // Boundary memories, data during the third cycle after the request
  // --------------------------------------------------------------------------

  logic [47:0] memory [2][256];
  logic [1:0]  request_1;
  logic [1:0]  request_2;
  logic [1:0][7:0] address_1;
  logic [1:0][7:0] address_2;
  int          errors = 0;
  int          ready_percent = 100;
  int          reads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    request_1 <= mem_req;
    address_1 <= mem_addr;
    request_2 <= request_1;
    address_2 <= address_1;
    for (int m = 0; m < 2; m++) begin
      if (request_2[m]) mem_rdata[m] <= memory[m][address_2[m]];
      if (!mem_req[m] && mem_addr[m] != '0) fail("memory address not 0 while idle");
    end
    if (mem_req[0] != mem_req[1]) fail("B0 and B1 read apart");
    reads += int'(mem_req[0]);
  end

  // --------------------------------------------------------------------------
  // Stream monitor
  // --------------------------------------------------------------------------

  logic [33:0] received [$];
  logic [33:0] held;
  logic        stalled = 1'b0;
  int          done_count = 0;
  int          first_cycle;
  int          last_cycle;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle++;
    hd_tready <= ($urandom % 100 < ready_percent);
    done_count += int'(done);
    if (stalled && (!hd_tvalid || {hd_tuser, hd_tlast, hd_tdata} != held)) fail("beat changed while stalled");
    stalled <= hd_tvalid && !hd_tready;
    held    <= {hd_tuser, hd_tlast, hd_tdata};
    if (hd_tvalid && hd_tready) begin
      if (received.size() == 0) first_cycle = cycle;
      last_cycle = cycle;
      received.push_back({hd_tuser, hd_tlast, hd_tdata});
    end
  end

  // --------------------------------------------------------------------------
  // Blocks
  // --------------------------------------------------------------------------

  task automatic fill_memory();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 256; a++) memory[m][a] = {$urandom, $urandom};
    end
  endtask

  function automatic logic expected_bit(input int position);
    if (position >= int'(block_size)) return 1'b0;
    return memory[position % 2][position / 64][(position / 2) % 32];
  endfunction

  task automatic run_block(input int size, input int ready);
    int beats;
    int timeout;
    logic [31:0] word;
    beats = (size + 31) / 32;
    ready_percent = ready;
    fill_memory();
    received.delete();
    done_count = 0;
    reads = 0;
    block_size = 13'(size);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    timeout = 0;
    while (done_count == 0 && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (10) @(posedge clk);
    if (received.size() != beats) fail($sformatf("K=%0d: %0d beats, expected %0d", size, received.size(), beats));
    for (int n = 0; n < received.size() && n < beats; n++) begin
      for (int b = 0; b < 32; b++) word[b] = expected_bit(32 * n + b);
      if (received[n] !== {1'b0, 1'(n == beats - 1), word}) fail($sformatf("K=%0d beat %0d: %h, expected %h", size, n, received[n], {1'b0, 1'(n == beats - 1), word}));
    end
    if (done_count != 1) fail($sformatf("K=%0d: %0d done pulses", size, done_count));
    if (reads != (beats + 1) / 2) fail($sformatf("K=%0d: %0d reads, expected %0d", size, reads, (beats + 1) / 2));
    if (ready == 100 && last_cycle - first_cycle != beats - 1) fail($sformatf("K=%0d: %0d beats in %0d cycles", size, beats, last_cycle - first_cycle + 1));
    $display("  K=%-5d ready %3d%%  %3d beats in %4d cycles", size, ready, received.size(), last_cycle - first_cycle + 1);
  endtask

  task automatic run_error(input int ready);
    int timeout;
    ready_percent = ready;
    received.delete();
    done_count = 0;
    reads = 0;
    @(negedge clk);
    send_error = 1'b1;
    @(negedge clk);
    send_error = 1'b0;
    timeout = 0;
    while (done_count == 0 && timeout < 1000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (10) @(posedge clk);
    if (received.size() != 1 || received[0] !== {1'b1, 1'b1, 32'h0}) fail("error beat wrong");
    if (done_count != 1) fail("error beat: done count");
    if (reads != 0) fail("error beat: memory read");
    $display("  error beat, ready %3d%%", ready);
  endtask

  int sizes [8] = '{40, 48, 64, 96, 520, 1008, 6112, 6144};

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    if (hd_tvalid) fail("hd_tvalid after reset");
    foreach (sizes[i]) run_block(sizes[i], 100);
    foreach (sizes[i]) run_block(sizes[i], 60);
    run_block(6144, 10);
    run_error(100);
    run_error(20);
    run_block(40, 50);
    if (errors == 0) $display("PASS tb_hd_output");
    else $fatal(1, "FAIL tb_hd_output: %0d errors", errors);
    $finish;
  end

endmodule
