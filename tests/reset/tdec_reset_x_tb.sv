// ============================================================================
// tdec_reset_x_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tdec_reset_x_tb;

  localparam real CLK_HALF_PERIOD     = 5.0;
  localparam real LLR_CLK_HALF_PERIOD = 8.138;
  localparam real RESET_LENGTH        = 70.0;
  localparam int  SETTLE_EDGES        = 4;
  localparam real CHECK_LENGTH        = 5000.0;
  localparam int  REPORT_LIMIT        = 20;

  logic        clk        = 1'b0;
  logic        llr_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        llr_rst_n  = 1'b0;
  logic        op_valid   = 1'b0;
  logic [63:0] op_data    = 64'd0;
  logic        llr_tvalid = 1'b0;
  logic [47:0] llr_tdata  = 48'd0;
  logic        llr_tlast  = 1'b0;
  logic        hd_tready  = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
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

  // Clocks
  always #(CLK_HALF_PERIOD) clk = ~clk;
  always #(LLR_CLK_HALF_PERIOD) llr_clk = ~llr_clk;

  // Reset at the specification's minimum length
  initial begin
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    llr_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  logic checking           = 1'b0;
  logic llr_checking       = 1'b0;
  int   core_samples       = 0;
  int   llr_samples        = 0;
  int   core_reset_samples = 0;
  int   llr_reset_samples  = 0;
  int   failures           = 0;

  int         unknown_count      [7];
  real        first_unknown      [7];
  string      control_name       [7] = '{"op_ready", "llr_tready", "hd_tvalid", "hd_tlast", "hd_tuser", "bist_done", "bist_fail"};
  int         data_unknown_count [2];
  logic [6:0] final_value;

  initial begin
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1.0;
    end
    foreach (data_unknown_count[i]) begin
      data_unknown_count[i] = 0;
    end
  end

  task automatic sample(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %b at %0.3f ns", control_name[index], value, $realtime);
      end
    end
  endtask

  // Samples are taken at the falling edge, half a cycle clear of the rising
  // edge, so zero-delay netlists show settled values.
  always @(negedge clk) begin
    if (checking) begin
      if (rst_n) begin
        core_samples++;
      end else begin
        core_reset_samples++;
      end
      sample(0, op_ready);
      sample(2, hd_tvalid);
      sample(3, hd_tlast);
      sample(4, hd_tuser);
      sample(5, bist_done);
      sample(6, bist_fail);
      if ($isunknown(hd_tdata)) begin
        data_unknown_count[0]++;
      end
      if ($isunknown(scan_out)) begin
        data_unknown_count[1]++;
      end
    end
  end

  always @(negedge llr_clk) begin
    if (llr_checking) begin
      if (llr_rst_n) begin
        llr_samples++;
      end else begin
        llr_reset_samples++;
      end
      sample(1, llr_tready);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Checks start once each synchronizer has passed the asserted reset, so
  // the outputs are held to known values in reset as well as after it.
  initial begin
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        checking = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge llr_clk);
        llr_checking = 1'b1;
      end
    join
  end

  initial begin
    #1;
    $display("START   control outputs at 1 ns = %b", {op_ready, llr_tready, hd_tvalid, hd_tlast, hd_tuser, bist_done, bist_fail});

    wait (rst_n === 1'b1);
    #(CHECK_LENGTH);
    checking     = 1'b0;
    llr_checking = 1'b0;

    // Results
    $display("RESET   released at %0.1f ns, checked %0d clk and %0d llr_clk cycles in reset, %0d and %0d after it until %0.1f ns",
             RESET_LENGTH, core_reset_samples, llr_reset_samples, core_samples, llr_samples, $realtime);
    final_value = {op_ready, llr_tready, hd_tvalid, hd_tlast, hd_tuser, bist_done, bist_fail};
    foreach (control_name[i]) begin
      if (unknown_count[i] == 0) begin
        $display("CONTROL %-10s = %b, known in every sample", control_name[i], final_value[6 - i]);
      end else begin
        $display("CONTROL %-10s = %b, unknown in %0d samples from %0.3f ns", control_name[i], final_value[6 - i], unknown_count[i], first_unknown[i]);
      end
    end
    $display("DATA    hd_tdata   = %h, unknown in %0d samples (not required)", hd_tdata, data_unknown_count[0]);
    $display("DATA    scan_out   = %h, unknown in %0d samples (not required)", scan_out, data_unknown_count[1]);

    // A run that sampled too few cycles means the clocks did not reach the checks
    if (core_samples < 400 || llr_samples < 250 || core_reset_samples == 0 || llr_reset_samples == 0) begin
      $display("FAIL tdec_reset_x_tb: too few samples");
      $fatal(1);
    end else if (failures != 0) begin
      $display("FAIL tdec_reset_x_tb: %0d unknown control samples", failures);
      $fatal(1);
    end else begin
      $display("PASS tdec_reset_x_tb");
      $finish;
    end
  end

endmodule
