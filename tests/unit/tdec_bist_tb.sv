// ============================================================================
// tdec_bist_tb.sv
// March C- over the 13 memory wrappers with injected faults
// ============================================================================

`timescale 1ns/1ps

module tdec_bist_tb;

  import tdec_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_en = 1'b0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Controller and memories
  // --------------------------------------------------------------------------

  logic                   request;
  logic                   go;
  logic                   finish;
  bist_cmd_t              bist_cmd;
  logic [MACRO_COUNT-1:0] bist_not_zero;
  logic [MACRO_COUNT-1:0] bist_not_one;
  logic                   bist_done;
  logic                   bist_fail;

  tdec_bist dut (.*);

  for (genvar i = 0; i < 6; i++) begin : g_bank
    logic [31:0] rd_data;

    tdec_sram_2p_1024x32 bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .rd_req        (1'b0),
      .rd_addr       (10'd0),
      .rd_data       (rd_data),
      .wr_req        (1'b0),
      .wr_addr       (10'd0),
      .wr_data       (32'd0),
      .wr_mask       (32'd0),
      .bist_en       (bist_cmd.en),
      .bist_req      (bist_cmd.req),
      .bist_we       (bist_cmd.we),
      .bist_addr     (bist_cmd.addr),
      .bist_data     (bist_cmd.data),
      .bist_not_zero (bist_not_zero[i]),
      .bist_not_one  (bist_not_one[i])
    );
  end

  logic [63:0] parity_data;

  tdec_sram_1p_1024x64 parity (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .req        (1'b0),
    .we         (1'b0),
    .addr       (10'd0),
    .wdata      (64'd0),
    .wmask      (64'd0),
    .rdata      (parity_data),
    .bist_en    (bist_cmd.en),
    .bist_req   (bist_cmd.req),
    .bist_we    (bist_cmd.we),
    .bist_addr  (bist_cmd.addr),
    .bist_data  (bist_cmd.data),
    .bist_not_zero (bist_not_zero[6]),
    .bist_not_one  (bist_not_one[6])
  );

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [63:0] rdata;

    tdec_sram_1p_64x64 window (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .req           (1'b0),
      .we            (1'b0),
      .addr          (6'd0),
      .wdata         (64'd0),
      .wmask         (64'd0),
      .rdata         (rdata),
      .bist_en       (bist_cmd.en),
      .bist_req      (bist_cmd.req),
      .bist_we       (bist_cmd.we),
      .bist_addr     (bist_cmd.addr),
      .bist_data     (bist_cmd.data),
      .bist_not_zero (bist_not_zero[7 + i]),
      .bist_not_one  (bist_not_one[7 + i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_boundary
    logic [47:0] rdata;

    tdec_sram_1p_256x48 boundary (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .req           (1'b0),
      .we            (1'b0),
      .addr          (8'd0),
      .wdata         (48'd0),
      .wmask         (48'd0),
      .rdata         (rdata),
      .bist_en       (bist_cmd.en),
      .bist_req      (bist_cmd.req),
      .bist_we       (bist_cmd.we),
      .bist_addr     (bist_cmd.addr),
      .bist_data     (bist_cmd.data),
      .bist_not_zero (bist_not_zero[11 + i]),
      .bist_not_one  (bist_not_one[11 + i])
    );
  end

  // --------------------------------------------------------------------------
  // Expected command stream
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       we;
    logic [9:0] addr;
    logic       data;
  } access_t;

  access_t march [$];

  function automatic void build_march();
    march.delete();
    for (int a = 0; a < 1024; a++) march.push_back({1'b1, 10'(a), 1'b0});
    for (int a = 0; a < 1024; a++) begin
      march.push_back({1'b0, 10'(a), 1'b0});
      march.push_back({1'b1, 10'(a), 1'b1});
    end
    for (int a = 0; a < 1024; a++) begin
      march.push_back({1'b0, 10'(a), 1'b1});
      march.push_back({1'b1, 10'(a), 1'b0});
    end
    for (int a = 1023; a >= 0; a--) begin
      march.push_back({1'b0, 10'(a), 1'b0});
      march.push_back({1'b1, 10'(a), 1'b1});
    end
    for (int a = 1023; a >= 0; a--) begin
      march.push_back({1'b0, 10'(a), 1'b1});
      march.push_back({1'b1, 10'(a), 1'b0});
    end
    for (int a = 0; a < 1024; a++) march.push_back({1'b0, 10'(a), 1'b0});
  endfunction

  int errors;
  int accesses;
  int finishes;
  int error_pulses;

  always @(negedge clk) begin
    if (bist_cmd.req) begin
      if (!bist_cmd.en) begin
        $display("ERROR %0t: access without enable", $time);
        errors++;
      end
      if (march.size() == 0) begin
        $display("ERROR %0t: access beyond the March sequence", $time);
        errors++;
      end else begin
        access_t expected;
        expected = march.pop_front();
        if ({bist_cmd.we, bist_cmd.addr, bist_cmd.data} !== expected) begin
          $display("ERROR %0t: access %b %0d %b expected %b %0d %b", $time, bist_cmd.we, bist_cmd.addr, bist_cmd.data, expected.we, expected.addr, expected.data);
          errors++;
        end
      end
      accesses++;
    end
    if (finish) finishes++;
    if (|dut.error_sample) error_pulses++;
  end

  // --------------------------------------------------------------------------
  // Fault injection on the macro arrays
  // --------------------------------------------------------------------------

  int fault_kind;

  always @(negedge clk) begin
    if (fault_kind == 1) g_window[2].window.memory.i_SRAM_1P_behavioral_bm_bist.memory[17][5] = 1'b1;
    if (fault_kind == 2) g_bank[4].bank.memory.i_SRAM_2P_behavioral_bm_bist.mem_arr[1000][30] = 1'b0;
    if (fault_kind == 3) g_boundary[1].boundary.memory.i_SRAM_1P_behavioral_bm_bist.memory[255][47] = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run(input int fault, input logic expect_fail);
    int cycles;
    fault_kind   = fault;
    accesses     = 0;
    finishes     = 0;
    error_pulses = 0;
    build_march();
    @(posedge clk);
    #1;
    request = 1'b1;
    @(posedge clk);
    #1;
    request = 1'b0;
    #1;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("ERROR: request did not clear the result");
      errors++;
    end
    repeat (3) @(posedge clk);
    #1;
    go = 1'b1;
    @(posedge clk);
    #1;
    go     = 1'b0;
    cycles = 0;
    while (!bist_done && cycles < 20000) begin
      @(posedge clk);
      #1;
      cycles++;
      if (bist_cmd.en === 1'b0 && !bist_done && cycles > 2 && cycles < 10240) begin
        $display("ERROR: enable fell during the run");
        errors++;
      end
    end
    fault_kind = 0;
    repeat (20) @(posedge clk);
    $display("run with fault %0d: %0d accesses, %0d cycles, fail %b, %0d error pulses", fault, accesses, cycles, bist_fail, error_pulses);
    if (!bist_done || accesses != 10240 || march.size() != 0 || finishes != 1) begin
      $display("ERROR: run incomplete");
      errors++;
    end
    if (bist_fail !== expect_fail) begin
      $display("ERROR: bist_fail %b expected %b", bist_fail, expect_fail);
      errors++;
    end
    if (bist_cmd.en !== 1'b0) begin
      $display("ERROR: enable still high after the run");
      errors++;
    end
  endtask

  initial begin
    errors     = 0;
    fault_kind = 0;
    request    = 1'b0;
    go         = 1'b0;
    rst_n      = 1'b1;
    #1;
    rst_n      = 1'b0;
    #30;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_cmd.en !== 1'b0) begin
      $display("ERROR: outputs not cleared by reset");
      errors++;
    end
    rst_n = 1'b1;

    run(0, 1'b0);
    run(1, 1'b1);
    run(0, 1'b0);
    run(2, 1'b1);
    run(3, 1'b1);
    run(0, 1'b0);

    // Reset in the middle of a run
    build_march();
    @(posedge clk);
    #1;
    request = 1'b1;
    @(posedge clk);
    #1;
    request = 1'b0;
    go      = 1'b1;
    @(posedge clk);
    #1;
    go = 1'b0;
    repeat (3000) @(posedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_cmd !== '0) begin
      $display("ERROR: reset did not stop the run");
      errors++;
    end
    #40;
    rst_n = 1'b1;
    run(0, 1'b0);

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
