// ============================================================================
// tdec_sram_wrappers_tb.sv
// Read, write, mask and BIST checks of the SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Single-port wrapper bench
// ----------------------------------------------------------------------------

module tdec_sram_1p_bench #(
  parameter int ADDRESS_WIDTH = 6,
  parameter int DATA_WIDTH    = 64,
  parameter int SEED          = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  logic                     req;
  logic                     we;
  logic [ADDRESS_WIDTH-1:0] addr;
  logic [DATA_WIDTH-1:0]    wdata;
  logic [DATA_WIDTH-1:0]    wmask;
  logic [DATA_WIDTH-1:0]    rdata;
  logic                     scan_en = 1'b0;
  logic                     bist_en;
  logic                     bist_req;
  logic                     bist_we;
  logic [9:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_not_zero;
  logic                     bist_not_one;
  logic                     bist_error;

  if (DEPTH == 1024 && DATA_WIDTH == 64) begin : g_1024x64
    tdec_sram_1p_1024x64 dut (.*);
  end else if (DEPTH == 64) begin : g_64x64
    tdec_sram_1p_64x64 dut (.*);
  end else begin : g_256x48
    tdec_sram_1p_256x48 dut (.*);
  end

  // Shadow memory and expectations by cycle
  logic [DATA_WIDTH-1:0] shadow [DEPTH];
  logic [DATA_WIDTH-1:0] expected_data [int];
  logic                  expected_error [int];
  logic                  expected_background [int];
  logic [DATA_WIDTH-1:0] held_data;
  logic                  held_valid;
  int                    cycle;
  int                    reads;
  int                    error_pulses;
  int                    expected_pulses;

  task automatic idle();
    req       = 1'b0;
    we        = 1'b0;
    addr      = '0;
    wdata     = '0;
    wmask     = '0;
    bist_req  = 1'b0;
    bist_we   = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    idle();
  endtask

  task automatic bist_access(input logic write, input int address, input logic background, input logic expect_error);
    bist_req  = 1'b1;
    bist_we   = write;
    bist_addr = 10'(address);
    bist_data = background;
    if (!write && address < DEPTH) begin
      expected_data[cycle + 3]       = {DATA_WIDTH{background}};
      expected_error[cycle + 4]      = expect_error;
      expected_background[cycle + 4] = background;
      if (expect_error) expected_pulses++;
    end
    step();
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Mid-cycle checks
  always @(negedge clk) begin
    if (expected_data.exists(cycle)) begin
      if (expected_error.exists(cycle + 1) && expected_error[cycle + 1]) begin
        if (rdata == expected_data[cycle]) begin
          $display("ERROR %m cycle %0d: injected fault not visible", cycle);
          errors++;
        end
      end else if (rdata !== expected_data[cycle]) begin
        $display("ERROR %m cycle %0d: read %h expected %h", cycle, rdata, expected_data[cycle]);
        errors++;
      end
      held_data  = rdata;
      held_valid = 1'b1;
      reads++;
    end else if (held_valid && rdata !== held_data) begin
      $display("ERROR %m cycle %0d: read data not held", cycle);
      errors++;
    end
    // The controller's view of the compare, from the background of the read
    if (expected_background.exists(cycle)) begin
      bist_error = expected_background[cycle] ? bist_not_one : bist_not_zero;
    end else begin
      bist_error = bist_not_one | bist_not_zero;
    end
    if (bist_error) error_pulses++;
    if (bist_error !== (expected_error.exists(cycle) ? expected_error[cycle] : 1'b0)) begin
      $display("ERROR %m cycle %0d: bist_error %b unexpected", cycle, bist_error);
      errors++;
    end
  end

  initial begin
    int seed;
    int fault_address;
    logic [63:0] random_word;
    seed            = SEED;
    errors          = 0;
    done            = 1'b0;
    cycle           = 0;
    reads           = 0;
    error_pulses    = 0;
    expected_pulses = 0;
    held_valid      = 1'b0;
    bist_en         = 1'b0;
    idle();
    wait (rst_n);
    step();

    // Fill every word
    for (int a = 0; a < DEPTH; a++) begin
      random_word = {$random(seed), $random(seed)};
      req   = 1'b1;
      we    = 1'b1;
      addr  = ADDRESS_WIDTH'(a);
      wdata = random_word;
      wmask = '1;
      shadow[a] = random_word;
      step();
    end

    // Random reads and masked writes
    for (int n = 0; n < 3000; n++) begin
      int choice;
      choice = $urandom_range(0, 9);
      addr   = ADDRESS_WIDTH'($urandom_range(0, DEPTH - 1));
      if (choice < 4) begin
        req = 1'b1;
        we  = 1'b0;
        expected_data[cycle + 3] = shadow[addr];
      end else if (choice < 7) begin
        random_word = {$random(seed), $random(seed)};
        req   = 1'b1;
        we    = 1'b1;
        wdata = DATA_WIDTH'(random_word);
        random_word = {$random(seed), $random(seed)};
        wmask = DATA_WIDTH'(random_word);
        shadow[addr] = (shadow[addr] & ~wmask) | (wdata & wmask);
      end
      step();
    end
    repeat (6) step();

    // March-style BIST pass with an all-ones background
    bist_en = 1'b1;
    step();
    for (int a = 0; a < 1024; a++) bist_access(1'b1, a, 1'b1, 1'b0);
    for (int a = 0; a < 1024; a++) bist_access(1'b0, a, 1'b1, 1'b0);
    repeat (6) step();

    // Addresses beyond the depth must not alias
    if (DEPTH < 1024) begin
      bist_access(1'b1, DEPTH + 3, 1'b0, 1'b0);
      bist_access(1'b0, DEPTH + 3, 1'b0, 1'b0);
      bist_access(1'b0, 3, 1'b1, 1'b0);
      repeat (6) step();
    end

    // Injected single-bit fault
    bist_en = 1'b0;
    step();
    fault_address = $urandom_range(0, DEPTH - 1);
    req   = 1'b1;
    we    = 1'b1;
    addr  = ADDRESS_WIDTH'(fault_address);
    wdata = '0;
    wmask = '0;
    wmask[$urandom_range(0, DATA_WIDTH - 1)] = 1'b1;
    step();
    repeat (3) step();
    bist_en = 1'b1;
    step();
    bist_access(1'b0, fault_address, 1'b1, 1'b1);
    bist_access(1'b0, (fault_address + 1) % DEPTH, 1'b1, 1'b0);
    repeat (8) step();
    bist_en = 1'b0;
    step();

    if (error_pulses != expected_pulses) begin
      $display("ERROR %m: %0d error pulses, expected %0d", error_pulses, expected_pulses);
      errors++;
    end
    if (reads < 1000) begin
      $display("ERROR %m: only %0d reads checked", reads);
      errors++;
    end
    $display("%m: %0d reads checked, %0d errors", reads, errors);
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Two-port wrapper bench
// ----------------------------------------------------------------------------

module tdec_sram_2p_bench (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1024;

  logic        rd_req;
  logic [9:0]  rd_addr;
  logic [31:0] rd_data;
  logic        wr_req;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic [31:0] wr_mask;
  logic        scan_en = 1'b0;
  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_not_zero;
  logic        bist_not_one;
  logic        bist_error;

  tdec_sram_2p_1024x32 dut (.*);

  logic [31:0] shadow [DEPTH];
  logic [31:0] expected_data [int];
  logic        expected_error [int];
  logic        expected_background [int];
  logic [31:0] held_data;
  logic        held_valid;
  int          cycle;
  int          reads;
  int          error_pulses;
  int          expected_pulses;

  task automatic idle();
    rd_req    = 1'b0;
    rd_addr   = '0;
    wr_req    = 1'b0;
    wr_addr   = '0;
    wr_data   = '0;
    wr_mask   = '0;
    bist_req  = 1'b0;
    bist_we   = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    idle();
  endtask

  task automatic bist_access(input logic write, input int address, input logic background, input logic expect_error);
    bist_req  = 1'b1;
    bist_we   = write;
    bist_addr = 10'(address);
    bist_data = background;
    if (!write) begin
      expected_data[cycle + 3]       = {32{background}};
      expected_error[cycle + 4]      = expect_error;
      expected_background[cycle + 4] = background;
      if (expect_error) expected_pulses++;
    end
    step();
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (expected_data.exists(cycle)) begin
      if (expected_error.exists(cycle + 1) && expected_error[cycle + 1]) begin
        if (rd_data == expected_data[cycle]) begin
          $display("ERROR %m cycle %0d: injected fault not visible", cycle);
          errors++;
        end
      end else if (rd_data !== expected_data[cycle]) begin
        $display("ERROR %m cycle %0d: read %h expected %h", cycle, rd_data, expected_data[cycle]);
        errors++;
      end
      held_data  = rd_data;
      held_valid = 1'b1;
      reads++;
    end else if (held_valid && rd_data !== held_data) begin
      $display("ERROR %m cycle %0d: read data not held", cycle);
      errors++;
    end
    // The controller's view of the compare, from the background of the read
    if (expected_background.exists(cycle)) begin
      bist_error = expected_background[cycle] ? bist_not_one : bist_not_zero;
    end else begin
      bist_error = bist_not_one | bist_not_zero;
    end
    if (bist_error) error_pulses++;
    if (bist_error !== (expected_error.exists(cycle) ? expected_error[cycle] : 1'b0)) begin
      $display("ERROR %m cycle %0d: bist_error %b unexpected", cycle, bist_error);
      errors++;
    end
  end

  initial begin
    int seed;
    int fault_address;
    seed            = 7;
    errors          = 0;
    done            = 1'b0;
    cycle           = 0;
    reads           = 0;
    error_pulses    = 0;
    expected_pulses = 0;
    held_valid      = 1'b0;
    bist_en         = 1'b0;
    idle();
    wait (rst_n);
    step();

    for (int a = 0; a < DEPTH; a++) begin
      wr_req  = 1'b1;
      wr_addr = 10'(a);
      wr_data = $random(seed);
      wr_mask = '1;
      shadow[a] = wr_data;
      step();
    end

    // Concurrent reads and masked writes on different words
    for (int n = 0; n < 4000; n++) begin
      rd_addr = 10'($urandom_range(0, DEPTH - 1));
      if ($urandom_range(0, 1)) begin
        rd_req = 1'b1;
        expected_data[cycle + 3] = shadow[rd_addr];
      end
      if ($urandom_range(0, 1)) begin
        wr_addr = 10'($urandom_range(0, DEPTH - 1));
        if (wr_addr == rd_addr) wr_addr = wr_addr + 10'd1;
        wr_req  = 1'b1;
        wr_data = $random(seed);
        wr_mask = $random(seed);
        shadow[wr_addr] = (shadow[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
      end
      step();
    end

    // Extrinsic-only write-back mask
    wr_req  = 1'b1;
    wr_addr = 10'd5;
    wr_data = 32'hFFFF_FFFF;
    wr_mask = 32'h00FF_0000;
    shadow[5] = (shadow[5] & ~wr_mask) | (wr_data & wr_mask);
    step();
    rd_req  = 1'b1;
    rd_addr = 10'd5;
    expected_data[cycle + 3] = shadow[5];
    step();
    repeat (6) step();

    bist_en = 1'b1;
    step();
    for (int a = 0; a < DEPTH; a++) bist_access(1'b1, a, 1'b0, 1'b0);
    for (int a = DEPTH - 1; a >= 0; a--) bist_access(1'b0, a, 1'b0, 1'b0);
    repeat (6) step();

    // Injected fault through port B
    bist_en = 1'b0;
    step();
    fault_address = 517;
    wr_req  = 1'b1;
    wr_addr = 10'(fault_address);
    wr_data = 32'h0000_0400;
    wr_mask = 32'h0000_0400;
    step();
    repeat (3) step();
    bist_en = 1'b1;
    step();
    bist_access(1'b0, fault_address, 1'b0, 1'b1);
    bist_access(1'b0, fault_address + 1, 1'b0, 1'b0);
    repeat (8) step();

    if (error_pulses != expected_pulses) begin
      $display("ERROR %m: %0d error pulses, expected %0d", error_pulses, expected_pulses);
      errors++;
    end
    $display("%m: %0d reads checked, %0d errors", reads, errors);
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module tdec_sram_wrappers_tb;

  logic clk;
  logic rst_n;
  logic [3:0] done;
  int         errors [4];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    rst_n = 1'b0;
    #23;
    rst_n = 1'b1;
  end

  tdec_sram_2p_bench                                                    bench_2p       (.clk, .rst_n, .done(done[0]), .errors(errors[0]));
  tdec_sram_1p_bench #(.ADDRESS_WIDTH(10), .DATA_WIDTH(64), .SEED(11)) bench_1024x64  (.clk, .rst_n, .done(done[1]), .errors(errors[1]));
  tdec_sram_1p_bench #(.ADDRESS_WIDTH(6),  .DATA_WIDTH(64), .SEED(13)) bench_64x64    (.clk, .rst_n, .done(done[2]), .errors(errors[2]));
  tdec_sram_1p_bench #(.ADDRESS_WIDTH(8),  .DATA_WIDTH(48), .SEED(17)) bench_256x48   (.clk, .rst_n, .done(done[3]), .errors(errors[3]));

  initial begin
    fork
      wait (&done);
      #2ms;
    join_any
    if (!(&done)) begin
      $display("FAIL: time-out");
      $fatal(1);
    end
    if (errors[0] + errors[1] + errors[2] + errors[3] != 0) begin
      $display("FAIL: %0d errors", errors[0] + errors[1] + errors[2] + errors[3]);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
