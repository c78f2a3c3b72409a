// ============================================================================
// tdec_scan_tb.sv
// Shift test of the tdec scan chains
// ============================================================================

`timescale 1ns / 1ps

module tdec_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_LENGTH  = 2048;
  localparam int  MAX_CYCLES  = 4 * MAX_LENGTH;
  localparam real HALF_PERIOD = 20.0;

  // Both resets stay released, since test_mode takes them past their
  // synchronizers straight to the flops.
  logic        clk        = 1'b0;
  logic        llr_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        llr_rst_n  = 1'b1;
  logic        op_valid   = 1'b0;
  logic [63:0] op_data    = 64'd0;
  logic        llr_tvalid = 1'b0;
  logic [47:0] llr_tdata  = 48'd0;
  logic        llr_tlast  = 1'b0;
  logic        hd_tready  = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = 8'd0;
  logic        bist_start = 1'b0;

  wire         op_ready;
  wire         llr_tready;
  wire         hd_tvalid;
  wire  [31:0] hd_tdata;
  wire         hd_tlast;
  wire         hd_tuser;
  wire  [7:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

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

  // --------------------------------------------------------------------------
  // Flop probes
  // --------------------------------------------------------------------------

  // scripts/scan_shift.py writes PROBE_COUNT and one assignment per flop of
  // the chains file, from the flop next to scan_in onwards.
  logic chain_state [CHAINS][MAX_LENGTH];

  `include "tdec_scan_probes.svh"

  // --------------------------------------------------------------------------
  // Patterns and results
  // --------------------------------------------------------------------------

  int          length         [CHAINS];
  string       clock_name     [CHAINS];
  bit          pattern        [CHAINS][MAX_CYCLES];
  bit          observed       [CHAINS][MAX_CYCLES];
  logic [30:0] lfsr;
  int          longest;
  int          search_limit;
  int          cycles;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Only the given clock is pulsed, so a flop of the other domain stops its
  // chain. scan_out is sampled and scan_in driven half a period away from
  // the rising edge, so the zero-delay netlist shows settled values. Sample j
  // then holds the bit that entered L cycles earlier on a chain of length L.
  task automatic shift(string domain);
    for (int j = 0; j < cycles; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_name[c] == domain) begin
          observed[c][j] = scan_out[c];
          scan_in[c]     = pattern[c][j];
        end
      end
      #(HALF_PERIOD);
      if (domain == "clk") begin
        clk = 1'b1;
      end else begin
        llr_clk = 1'b1;
      end
      #(HALF_PERIOD);
      clk     = 1'b0;
      llr_clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic int mismatches(int c, int delay);
    int count = 0;
    for (int j = search_limit; j < cycles; j++) begin
      if (observed[c][j] != pattern[c][j - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The first delay that matches every sample after the flush
  function automatic int observed_length(int c);
    for (int delay = 0; delay <= search_limit; delay++) begin
      if (mismatches(c, delay) == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // After the last edge the flop at position i holds the bit that entered i
  // cycles before the last one.
  function automatic int position_errors(int c);
    int count = 0;
    for (int i = 0; i < length[c] && i < PROBE_COUNT[c]; i++) begin
      if (chain_state[c][i] != pattern[c][cycles - 1 - i]) begin
        if (count == 0) begin
          $display("POSITION chain %0d flop %0d holds %b, expected %b", c, i, chain_state[c][i], pattern[c][cycles - 1 - i]);
        end
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string domains   [2] = '{"clk", "llr_clk"};
  int    found     [CHAINS];
  int    errors    [CHAINS];
  int    misplaced [CHAINS];
  string verdict   [CHAINS];
  int    failures  = 0;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c]     = -1;
      clock_name[c] = "none";
      found[c]      = -1;
      errors[c]     = -1;
      misplaced[c]  = -1;
      void'($value$plusargs($sformatf("length_%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("clock_%0d=%%s", c), clock_name[c]));
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("FAIL tdec_scan_tb: chain %0d has no length between 1 and %0d", c, MAX_LENGTH);
        $fatal(1);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Delays up to twice the longest chain are searched, each over as many
    // samples again after the flush.
    search_limit = 2 * longest;
    cycles       = 2 * search_limit;

    // Each chain gets its own seed of a 31-bit maximal-length LFSR
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 31'h2545F491 ^ (31'(c + 1) * 31'h01000193);
      for (int j = 0; j < cycles; j++) begin
        pattern[c][j] = lfsr[0];
        lfsr          = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end

    // The flop probes are read right after the chain's own pass
    foreach (domains[d]) begin
      shift(domains[d]);
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_name[c] == domains[d]) begin
          found[c]     = observed_length(c);
          errors[c]    = mismatches(c, length[c]);
          misplaced[c] = position_errors(c);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (found[c] == length[c] && errors[c] == 0 && misplaced[c] == 0 && PROBE_COUNT[c] == length[c]) begin
        verdict[c] = "PASS";
      end else begin
        verdict[c] = "FAIL";
        failures++;
      end
      $display("CHAIN %0d %s length %0d observed %0d mismatches %0d samples %0d probes %0d misplaced %0d %s",
               c, clock_name[c], length[c], found[c], errors[c], cycles - search_limit,
               PROBE_COUNT[c], misplaced[c], verdict[c]);
    end

    $display("CYCLES %0d at %0.1f ns per cycle, %0d sampled per chain after the flush", cycles, 2.0 * HALF_PERIOD, cycles - search_limit);
    if (failures != 0) begin
      $display("FAIL tdec_scan_tb: %0d chains failed", failures);
      $fatal(1);
    end
    $display("PASS tdec_scan_tb");
    $finish;
  end

endmodule
