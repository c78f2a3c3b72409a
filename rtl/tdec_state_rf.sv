// ============================================================================
// tdec_state_rf.sv
// Sixteen entries of start and boundary metrics
// ============================================================================

module tdec_state_rf import tdec_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  bundle_t [5:0]      bundles,
  input  logic               decoder,

  // Tail metrics of both decoders at the start of the decode
  input  logic               tail_write,
  input  metric_t [1:0][7:0] tail_metrics,

  // Boundary metrics fetched for a later backward window
  input  logic               prefetch_write,
  input  metric_t [7:0]      prefetch_metrics,

  // Backward ACS register in the cycle after a window's last step
  input  logic               end_write,
  input  logic               end_epilogue,
  input  metric_t [7:0]      end_metrics,

  // Read requests, each one cycle ahead of its read
  input  logic               forward_request,
  input  logic               backward_request,
  input  logic               backward_epilogue,
  input  logic               store_request,

  output metric_t [7:0]      forward_start,
  output metric_t [7:0]      backward_start,
  output metric_t [7:0]      store_metrics
);

  // --------------------------------------------------------------------------
  // Slots of the running decoder
  // --------------------------------------------------------------------------

  bundle_t prologue_slot;
  bundle_t steady_slot;
  bundle_t epilogue_slot;
  entry_t  end_entry;
  entry_t  backward_entry;

  assign prologue_slot  = decoder ? bundles[3] : bundles[0];
  assign steady_slot    = decoder ? bundles[4] : bundles[1];
  assign epilogue_slot  = decoder ? bundles[5] : bundles[2];
  assign end_entry      = end_epilogue ? epilogue_slot.end_destination : steady_slot.end_destination;
  assign backward_entry = backward_epilogue ? epilogue_slot.backward_start : steady_slot.backward_start;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // T_1 is written one cycle after T_0, so it wins where both tail
  // destinations name one entry. Both land before the forward start read of
  // the first half-iteration, and no other writes meet, so one port serves
  // all of them.
  logic          tail_second;
  logic          write;
  entry_t        write_entry;
  metric_t [7:0] write_metrics;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_second <= 1'b0;
    end else begin
      tail_second <= tail_write;
    end
  end

  assign write = tail_write | tail_second | prefetch_write | end_write;

  assign write_entry = ({4{tail_write}} & bundles[2].tail_destination)
                     | ({4{tail_second}} & bundles[5].tail_destination)
                     | ({4{prefetch_write}} & steady_slot.prefetch_destination)
                     | ({4{end_write}} & end_entry);

  assign write_metrics = ({8 * W{tail_write}} & tail_metrics[0])
                       | ({8 * W{tail_second}} & tail_metrics[1])
                       | ({8 * W{prefetch_write}} & prefetch_metrics)
                       | ({8 * W{end_write}} & end_metrics);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  metric_t [RF_ENTRIES-1:0][7:0] entries;

  // Entry 0 is the forward start of a trellis that begins in state 0
  for (genvar s = 0; s < 8; s++) begin : g_known_state
    assign entries[0][s] = (s == 0) ? metric_t'(0) : metric_t'(-START_OFFSET);
  end

  // Each entry has its own gate, which also opens during reset, so the reset
  // value lands even without a falling reset edge
  for (genvar n = 1; n < RF_ENTRIES; n++) begin : g_entry
    logic          entry_clk;
    metric_t [7:0] metrics;

    tdec_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((write & (write_entry == entry_t'(n))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        metrics <= '0;
      end else begin
        metrics <= write_metrics;
      end
    end

    assign entries[n] = metrics;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // One port serves the forward start, the backward start and the boundary
  // store. The forward start is read in the first cycle of a half-iteration,
  // a backward start in the cycle before the window's first step (cycle 8 of
  // its window period) and a store in the cycle after its end-of-window write
  // (cycle 10, or in the drain), so the three never meet. The entry is
  // registered, and the port reads entry 0 while it is idle.
  entry_t        read_entry;
  logic          forward_read;
  logic          backward_read;
  metric_t [7:0] read_metrics;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry    <= '0;
      forward_read  <= 1'b0;
      backward_read <= 1'b0;
    end else begin
      read_entry    <= ({4{forward_request}} & prologue_slot.forward_start)
                     | ({4{backward_request}} & backward_entry)
                     | ({4{store_request}} & end_entry);
      forward_read  <= forward_request;
      backward_read <= backward_request;
    end
  end

  assign read_metrics  = entries[read_entry];
  assign store_metrics = read_metrics;

  // --------------------------------------------------------------------------
  // Start registers
  // --------------------------------------------------------------------------

  // Each ACS takes its start metrics from a register of its own, with no
  // selection in front
  logic forward_clk;
  logic backward_clk;

  tdec_clock_gate forward_gate (
    .clk         (clk),
    .enable      (forward_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  tdec_clock_gate backward_gate (
    .clk         (clk),
    .enable      (backward_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (backward_clk)
  );

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_start <= '0;
    end else begin
      forward_start <= read_metrics;
    end
  end

  always_ff @(posedge backward_clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_start <= '0;
    end else begin
      backward_start <= read_metrics;
    end
  end

endmodule
