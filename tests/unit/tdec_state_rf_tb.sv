// ============================================================================
// tdec_state_rf_tb.sv
// State register file against a reference of its ports
// ============================================================================

`timescale 1ns/1ps

module tdec_state_rf_tb;

  import tdec_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  bundle_t [5:0]      bundles;
  logic               decoder;
  logic               tail_write;
  metric_t [1:0][7:0] tail_metrics;
  logic               prefetch_write;
  metric_t [7:0]      prefetch_metrics;
  logic               end_write;
  logic               end_epilogue;
  metric_t [7:0]      end_metrics;
  logic               forward_request;
  logic               backward_request;
  logic               backward_epilogue;
  logic               store_request;
  metric_t [7:0]      forward_start;
  metric_t [7:0]      backward_start;
  metric_t [7:0]      store_metrics;

  tdec_state_rf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .bundles           (bundles),
    .decoder           (decoder),
    .tail_write        (tail_write),
    .tail_metrics      (tail_metrics),
    .prefetch_write    (prefetch_write),
    .prefetch_metrics  (prefetch_metrics),
    .end_write         (end_write),
    .end_epilogue      (end_epilogue),
    .end_metrics       (end_metrics),
    .forward_request   (forward_request),
    .backward_request  (backward_request),
    .backward_epilogue (backward_epilogue),
    .store_request     (store_request),
    .forward_start     (forward_start),
    .backward_start    (backward_start),
    .store_metrics     (store_metrics)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // A write presented in cycle c is seen by a read in cycle c + 1 or later, and
  // a read takes place in the cycle after its request. T_1 follows T_0 by one
  // cycle, so the bench holds the tail metrics and slots and keeps every
  // request and other write out of the two cycles after a tail write.
  metric_t [7:0] reference [16];
  metric_t [7:0] alpha_0;
  metric_t [7:0] expected_forward;
  metric_t [7:0] expected_backward;
  metric_t [7:0] expected_store;
  logic          store_due;
  logic          forward_due;
  logic          backward_due;
  logic          forward_check;
  logic          backward_check;
  int            errors = 0;
  int            reads = 0;
  int            writes = 0;
  int            fresh_reads = 0;
  int            shared_tails = 0;
  int            read_entries [16];
  int            written_entries [16];

  for (genvar s = 0; s < 8; s++) begin : g_alpha
    assign alpha_0[s] = (s == 0) ? metric_t'(0) : metric_t'(-START_OFFSET);
  end

  task automatic clear_reference();
    for (int n = 0; n < 16; n++)
      reference[n] = '0;
    reference[0]      = alpha_0;
    expected_forward  = '0;
    expected_backward = '0;
    store_due         = 1'b0;
    forward_due       = 1'b0;
    backward_due      = 1'b0;
    forward_check     = 1'b0;
    backward_check    = 1'b0;
  endtask

  function automatic entry_t prologue_forward();
    return decoder ? bundles[3].forward_start : bundles[0].forward_start;
  endfunction

  function automatic bundle_t steady_slot();
    return decoder ? bundles[4] : bundles[1];
  endfunction

  function automatic bundle_t epilogue_slot();
    return decoder ? bundles[5] : bundles[2];
  endfunction

  function automatic entry_t end_entry();
    return end_epilogue ? epilogue_slot().end_destination : steady_slot().end_destination;
  endfunction

  function automatic entry_t backward_entry();
    return backward_epilogue ? epilogue_slot().backward_start : steady_slot().backward_start;
  endfunction

  function automatic void note_read(input entry_t entry);
    reads++;
    read_entries[entry]++;
  endfunction

  // Writes and requests as the design samples them at each edge
  metric_t [7:0] forward_pending;
  metric_t [7:0] backward_pending;
  entry_t        tail_second_entry;
  metric_t [7:0] tail_second_metrics;
  logic          tail_second;

  function automatic void write_reference(input entry_t entry, input metric_t [7:0] metrics);
    reference[entry] = metrics;
    written_entries[entry]++;
    writes++;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_reference();
      tail_second = 1'b0;
    end else begin
      entry_t entry;
      logic   written;
      entry_t written_entry;

      // Start registers take the reads of the cycle that ends here
      if (forward_due)
        expected_forward = forward_pending;
      if (backward_due)
        expected_backward = backward_pending;
      forward_check  = 1'b1;
      backward_check = 1'b1;

      // Writes of this cycle
      written = 1'b0;
      if (tail_second)
        write_reference(tail_second_entry, tail_second_metrics);
      tail_second = 1'b0;
      if (tail_write) begin
        write_reference(bundles[2].tail_destination, tail_metrics[0]);
        tail_second         = 1'b1;
        tail_second_entry   = bundles[5].tail_destination;
        tail_second_metrics = tail_metrics[1];
        if (bundles[2].tail_destination == bundles[5].tail_destination)
          shared_tails++;
      end else if (prefetch_write) begin
        written_entry = steady_slot().prefetch_destination;
        written       = 1'b1;
        write_reference(written_entry, prefetch_metrics);
      end else if (end_write) begin
        written_entry = end_entry();
        written       = 1'b1;
        write_reference(written_entry, end_metrics);
      end

      // Requests of this cycle, read in the next one
      forward_due  = forward_request;
      backward_due = backward_request;
      store_due    = store_request;
      entry        = forward_request ? prologue_forward() : backward_request ? backward_entry() : end_entry();
      if (forward_request || backward_request || store_request) begin
        note_read(entry);
        if (written && written_entry == entry)
          fresh_reads++;
      end
      if (forward_request)
        forward_pending = reference[entry];
      if (backward_request)
        backward_pending = reference[entry];
      if (store_request)
        expected_store = reference[entry];
    end
  end

  // Outputs settle within the cycle, and the start registers hold between reads
  always @(negedge clk) begin
    if (rst_n) begin
      if (store_due && store_metrics !== expected_store) begin
        $display("ERROR %0t: store metrics %h, expected %h", $time, store_metrics, expected_store);
        errors++;
      end
      if (forward_check && forward_start !== expected_forward) begin
        $display("ERROR %0t: forward start %h, expected %h", $time, forward_start, expected_forward);
        errors++;
      end
      if (backward_check && backward_start !== expected_backward) begin
        $display("ERROR %0t: backward start %h, expected %h", $time, backward_start, expected_backward);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic metric_t [7:0] random_metrics();
    metric_t [7:0] metrics;
    for (int s = 0; s < 8; s++)
      metrics[s] = metric_t'($urandom);
    return metrics;
  endfunction

  function automatic entry_t random_destination();
    return entry_t'($urandom_range(1, 15));
  endfunction

  // Entries of a legal allocation, drawn from a few entries so that slots share them
  task automatic random_bundles();
    for (int slot = 0; slot < 6; slot++) begin
      bundles[slot] = '0;
      case (slot % 3)
        0: bundles[slot].forward_start = entry_t'($urandom_range(0, 15));
        1: begin
          bundles[slot].backward_start       = entry_t'($urandom_range(0, 15));
          bundles[slot].prefetch_destination = random_destination();
          bundles[slot].end_destination      = random_destination();
        end
        default: begin
          bundles[slot].backward_start   = entry_t'($urandom_range(0, 15));
          bundles[slot].end_destination  = random_destination();
          bundles[slot].tail_destination = random_destination();
        end
      endcase
    end
    if ($urandom_range(0, 3) == 0)
      bundles[5].tail_destination = bundles[2].tail_destination;
  endtask

  task automatic idle_inputs();
    tail_write        = 1'b0;
    prefetch_write    = 1'b0;
    end_write         = 1'b0;
    forward_request   = 1'b0;
    backward_request  = 1'b0;
    store_request     = 1'b0;
  endtask

  // Read every entry through the backward start and compare with the reference
  task automatic sweep_entries(input string when);
    for (int n = 0; n < 16; n++) begin
      @(negedge clk);
      idle_inputs();
      decoder                        = 1'b0;
      backward_epilogue              = 1'b0;
      bundles[1].backward_start      = entry_t'(n);
      backward_request               = 1'b1;
      @(negedge clk);
      idle_inputs();
      @(negedge clk);
      if (backward_start !== reference[n]) begin
        $display("ERROR %s: entry %0d reads %h, expected %h", when, n, backward_start, reference[n]);
        errors++;
      end
    end
  endtask

  int tail_hold;

  initial begin
    for (int n = 0; n < 16; n++) begin
      read_entries[n]    = 0;
      written_entries[n] = 0;
    end
    idle_inputs();
    bundles           = '0;
    decoder           = 1'b0;
    end_epilogue      = 1'b0;
    backward_epilogue = 1'b0;
    tail_metrics      = '0;
    prefetch_metrics  = '0;
    end_metrics       = '0;
    rst_n             = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // After reset: alpha_0 in entry 0, the uniform vector elsewhere
    random_bundles();
    sweep_entries("after reset");
    if (forward_start !== '0) begin
      $display("ERROR: forward start %h after reset", forward_start);
      errors++;
    end

    // Random writes and reads, at most one of each per cycle
    tail_hold = 0;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      @(negedge clk);
      idle_inputs();

      // Tail metrics and slots stay as they are through both tail cycles
      if (tail_hold > 0) begin
        tail_hold--;
        continue;
      end
      tail_metrics     = {random_metrics(), random_metrics()};
      prefetch_metrics = random_metrics();
      end_metrics      = random_metrics();
      if ($urandom_range(0, 199) == 0)
        random_bundles();
      decoder           = $urandom_range(0, 1);
      end_epilogue      = $urandom_range(0, 1);
      backward_epilogue = $urandom_range(0, 1);
      if ($urandom_range(0, 99) < 3) begin
        tail_write = 1'b1;
        tail_hold  = 2;
        continue;
      end
      case ($urandom_range(0, 3))
        0: prefetch_write = 1'b1;
        1: end_write      = 1'b1;
        default: ;
      endcase
      case ($urandom_range(0, 5))
        0: forward_request  = 1'b1;
        1: backward_request = 1'b1;
        2: store_request    = 1'b1;
        3: begin
          store_request = 1'b1;
          end_write     = 1'b1;
          prefetch_write = 1'b0;
        end
        default: ;
      endcase
    end
    @(negedge clk);
    idle_inputs();
    repeat (3) @(negedge clk);
    sweep_entries("after traffic");

    // rst_n in mid-traffic clears every entry and both start registers
    @(negedge clk);
    end_write = 1'b1;
    #2;
    rst_n = 1'b0;
    #1;
    if (forward_start !== '0 || backward_start !== '0) begin
      $display("ERROR: start registers not cleared by rst_n");
      errors++;
    end
    idle_inputs();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    sweep_entries("after rst_n");

    $display("%0d writes, %0d reads, %0d reads of an entry written in the cycle before, %0d shared tail writes",
             writes, reads, fresh_reads, shared_tails);
    for (int n = 0; n < 16; n++)
      if (read_entries[n] < 20 || (n > 0 && written_entries[n] < 20)) begin
        $display("ERROR: entry %0d read %0d times, written %0d times", n, read_entries[n], written_entries[n]);
        errors++;
      end
    if (fresh_reads < 100 || shared_tails < 20) begin
      $display("ERROR: too few reads after writes or shared tail writes");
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
