// ============================================================================
// tdec_bist.sv
// March C- controller broadcast to every macro
// ============================================================================

module tdec_bist
  import tdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   request,
  input  logic                   go,
  output logic                   finish,
  output bist_cmd_t              bist_cmd,
  input  logic [MACRO_COUNT-1:0] bist_not_zero,
  input  logic [MACRO_COUNT-1:0] bist_not_one,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // Cycles from the last command to its compare result at the error flop,
  // with margin for the command and error pipelines inside the core. The
  // enable falls a few cycles before the end, so the wrappers leave BIST
  // mode while the root clock gate is still open.
  localparam int DRAIN_CYCLES  = 15;
  localparam int RELEASE_CYCLE = 4;

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------
  //   0 up   (w0)
  //   1 up   (r0, w1)
  //   2 up   (r1, w0)
  //   3 down (r0, w1)
  //   4 down (r1, w0)
  //   5 up   (r0)

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic [9:0] address;
  logic       write_phase;
  logic [3:0] drain_count;

  logic has_read;
  logic has_write;
  logic descending;
  logic read_background;
  logic write_background;
  logic access_is_read;
  logic last_access;
  logic last_address;

  assign has_read         = (element != 3'd0);
  assign has_write        = (element != 3'd5);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign read_background  = (element == 3'd2) | (element == 3'd4);
  assign write_background = (element == 3'd1) | (element == 3'd3);
  assign access_is_read   = has_read & ~write_phase;
  assign last_access      = ~(access_is_read & has_write);
  assign last_address     = descending ? (address == 10'd0) : (address == 10'd1023);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The sequencer holds outside a test, so one gate covers it. The gate also
  // opens during reset, so the reset values land even without a falling
  // reset edge.
  logic sequencer_clk;

  tdec_clock_gate sequencer_gate (
    .clk         (clk),
    .enable      (go | running | draining | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      element     <= 3'd0;
      address     <= 10'd0;
      write_phase <= 1'b0;
      drain_count <= 4'd0;
    end else if (go) begin
      running     <= 1'b1;
      draining    <= 1'b0;
      element     <= 3'd0;
      address     <= 10'd0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (!last_access) begin
        write_phase <= 1'b1;
      end else if (!last_address) begin
        write_phase <= 1'b0;
        address     <= descending ? address - 10'd1 : address + 10'd1;
      end else if (element != 3'd5) begin
        write_phase <= 1'b0;
        element     <= element + 3'd1;
        address     <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
      end else begin
        running     <= 1'b0;
        draining    <= 1'b1;
        drain_count <= 4'(DRAIN_CYCLES);
      end
    end else if (draining) begin
      drain_count <= drain_count - 4'd1;
      if (drain_count == 4'd1) begin
        draining <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd.en   <= go | running | (draining & (drain_count > 4'(RELEASE_CYCLE)));
      bist_cmd.req  <= running;
      bist_cmd.we   <= running & ~access_is_read;
      bist_cmd.addr <= running ? address : 10'd0;
      bist_cmd.data <= running & (access_is_read ? read_background : write_background);
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // The background of each read reaches the compare in the wrappers four
  // cycles after the command, through the wrapper's input, capture, data and
  // compare registers.
  localparam int COMPARE_LATENCY = 4;

  logic [COMPARE_LATENCY-1:0] expected_delay;
  logic                       expected;
  logic [MACRO_COUNT-1:0]     error_sample;
  logic                       failure_seen;
  logic                       drain_end;

  assign expected = expected_delay[COMPARE_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_delay <= '0;
    end else begin
      expected_delay <= {expected_delay[COMPARE_LATENCY-2:0], bist_cmd.data};
    end
  end

  assign drain_end = draining & (drain_count == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sample <= '0;
      failure_seen <= 1'b0;
      finish       <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      error_sample <= expected ? bist_not_one : bist_not_zero;
      failure_seen <= ~go & (failure_seen | (|error_sample));
      finish       <= drain_end;
      if (request) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (drain_end) begin
        bist_done <= 1'b1;
        bist_fail <= failure_seen | (|error_sample);
      end
    end
  end

endmodule
