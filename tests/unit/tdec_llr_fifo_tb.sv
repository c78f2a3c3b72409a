// ============================================================================
// tdec_llr_fifo_tb.sv
// LLR FIFO across both clocks with resets and gating
// ============================================================================

`timescale 1ns/1ps

module tdec_llr_fifo_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets as at the top
  // --------------------------------------------------------------------------

  logic clk;
  logic llr_clk;
  logic rst_n;
  logic llr_rst_n;
  logic core_rst_n;
  logic core_llr_rst_n;
  logic llr_side_rst_n;
  logic read_rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // 61.44 MHz, started at an offset to the core clock
  initial begin
    llr_clk = 1'b0;
    #3.3;
    forever #8.138 llr_clk = ~llr_clk;
  end

  tdec_reset_sync core_reset_sync (
    .clk       (clk),
    .test_mode (1'b0),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  tdec_reset_sync core_llr_reset_sync (
    .clk       (clk),
    .test_mode (1'b0),
    .raw_rst_n (llr_rst_n),
    .rst_n     (core_llr_rst_n)
  );

  tdec_reset_sync llr_reset_sync (
    .clk       (llr_clk),
    .test_mode (1'b0),
    .raw_rst_n (rst_n & llr_rst_n),
    .rst_n     (llr_side_rst_n)
  );

  assign read_rst_n = core_rst_n & core_llr_rst_n;

  // Root gate with the hold-open window after a reset release
  logic       reader_on;
  logic [3:0] hold_count;
  logic       gated_clk;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      hold_count <= 4'd8;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  tdec_clock_gate root_gate (
    .clk         (clk),
    .enable      (reader_on | ~read_rst_n | (hold_count != 4'd0)),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic        llr_tvalid;
  logic        llr_tready;
  logic [47:0] llr_tdata;
  logic        llr_tlast;
  logic        fifo_valid;
  logic [48:0] fifo_data;
  logic        fifo_ready;

  tdec_llr_fifo dut (
    .llr_clk    (llr_clk),
    .llr_rst_n  (llr_side_rst_n),
    .scan_en    (1'b0),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast),
    .clk        (gated_clk),
    .rst_n      (read_rst_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready)
  );

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic [48:0] sent [$];
  int          writer_rate;
  int          sequence_number;
  int          accepted;
  int          accepted_in_reset;

  always @(posedge llr_clk) begin
    if (llr_tvalid && llr_tready) begin
      sent.push_back({llr_tlast, llr_tdata});
      accepted++;
      if (!llr_side_rst_n) accepted_in_reset++;
    end
    #0.5;
    if (!llr_tvalid || llr_tready) begin
      if ($urandom_range(1, 100) <= writer_rate) begin
        llr_tvalid = 1'b1;
        llr_tdata  = {16'(sequence_number), 32'($urandom)};
        llr_tlast  = (sequence_number % 7 == 3);
        sequence_number++;
      end else begin
        llr_tvalid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reader and checker
  // --------------------------------------------------------------------------

  int   reader_rate;
  int   received;
  int   errors;
  logic checking;

  always @(posedge gated_clk) begin
    if (fifo_valid && fifo_ready && read_rst_n) begin
      if (checking) begin
        if (sent.size() == 0) begin
          $display("ERROR %0t: beat %h read with none sent", $time, fifo_data);
          errors++;
        end else begin
          logic [48:0] expected;
          expected = sent.pop_front();
          if (fifo_data !== expected) begin
            $display("ERROR %0t: read %h expected %h", $time, fifo_data, expected);
            errors++;
          end
        end
      end
      received++;
    end
    #0.5;
    fifo_ready = ($urandom_range(1, 100) <= reader_rate);
  end

  // A beat is lost only when a reset clears the FIFO, so the scoreboard is
  // emptied when either side enters reset and checking resumes once both run.
  always @(negedge llr_side_rst_n or negedge read_rst_n) begin
    checking = 1'b0;
    sent.delete();
  end

  always @(posedge clk) begin
    if (!checking && llr_side_rst_n && read_rst_n) begin
      checking = 1'b1;
    end
  end

  // No beat is accepted while the LLR side is in reset
  always @(posedge llr_clk) begin
    if (!llr_side_rst_n && llr_tready) begin
      $display("ERROR %0t: llr_tready high in reset", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic pulse_reset(input int which, input real length);
    if (which == 0) rst_n = 1'b0;
    if (which == 1) llr_rst_n = 1'b0;
    if (which == 2) begin
      rst_n     = 1'b0;
      llr_rst_n = 1'b0;
    end
    #(length);
    rst_n     = 1'b1;
    llr_rst_n = 1'b1;
  endtask

  task automatic drain(input int limit_ns);
    int waited;
    waited = 0;
    while ((sent.size() != 0 || llr_tvalid) && waited < limit_ns) begin
      #10;
      waited += 10;
    end
    if (sent.size() != 0) begin
      $display("ERROR %0t: %0d beats never read", $time, sent.size());
      errors++;
    end
  endtask

  initial begin
    real start_time;
    int  start_count;
    errors            = 0;
    received          = 0;
    accepted          = 0;
    accepted_in_reset = 0;
    sequence_number   = 0;
    checking          = 1'b0;
    llr_tvalid        = 1'b0;
    llr_tdata         = '0;
    llr_tlast         = 1'b0;
    fifo_ready        = 1'b0;
    writer_rate       = 0;
    reader_rate       = 0;
    reader_on         = 1'b0;
    rst_n             = 1'b0;
    llr_rst_n         = 1'b0;
    #100;
    rst_n     = 1'b1;
    llr_rst_n = 1'b1;
    #200;

    // Sustained rate, reader always ready
    reader_on   = 1'b1;
    reader_rate = 100;
    writer_rate = 100;
    #2000;
    start_time  = $realtime;
    start_count = accepted;
    #16276;
    $display("full-rate writer: %0d beats in 1000 LLR cycles", accepted - start_count);
    if (accepted - start_count < 990) begin
      $display("ERROR: FIFO does not sustain the LLR rate");
      errors++;
    end

    // Random rates on both sides
    writer_rate = 60;
    reader_rate = 40;
    #20000;
    writer_rate = 0;
    drain(2000);

    // Each reset alone and both together in mid-traffic, at random phases
    for (int n = 0; n < 60; n++) begin
      writer_rate = $urandom_range(30, 100);
      reader_rate = $urandom_range(10, 100);
      #($urandom_range(200, 3000) + $urandom_range(0, 999) / 100.0);
      pulse_reset(n % 3, 70.0);
      #($urandom_range(0, 400));
    end
    #2000;
    writer_rate = 0;
    reader_rate = 100;
    drain(3000);

    // Resets during idle with the core clock gated, then traffic
    for (int n = 0; n < 12; n++) begin
      reader_on   = 1'b0;
      reader_rate = 0;
      writer_rate = 0;
      #500;
      if (n % 2 == 1) begin
        // FIFO filled while the reader sleeps
        writer_rate = 100;
        #300;
        writer_rate = 0;
        #100;
      end
      pulse_reset(n % 3, 70.0 + (n % 4) * 3.1);
      #($urandom_range(100, 600));
      writer_rate = 100;
      #400;
      writer_rate = 0;
      #200;
      reader_on   = 1'b1;
      reader_rate = 100;
      drain(2000);
      if (received == 0) begin
        $display("ERROR: nothing read");
        errors++;
      end
    end

    $display("%0d beats accepted, %0d read", accepted, received);
    if (accepted_in_reset != 0) begin
      $display("ERROR: %0d beats accepted in reset", accepted_in_reset);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
