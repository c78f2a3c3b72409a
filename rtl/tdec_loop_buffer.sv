// ============================================================================
// tdec_loop_buffer.sv
// Six bundle slots replayed for every window
// ============================================================================

module tdec_loop_buffer
  import tdec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          write,
  input  logic [2:0]    slot,
  input  bundle_t       value,
  output bundle_t [5:0] bundles
);

  // --------------------------------------------------------------------------
  // Legality against the standard program
  // --------------------------------------------------------------------------

  bundle_t standard;
  logic    prologue;
  logic    steady;
  logic    epilogue;
  logic    slot_legal;
  logic    fixed_bits_legal;
  logic    ext_legal;
  logic    fields_legal;
  logic    legal_write;

  assign prologue = (slot == 3'd0) | (slot == 3'd3);
  assign steady   = (slot == 3'd1) | (slot == 3'd4);
  assign epilogue = (slot == 3'd2) | (slot == 3'd5);
  assign standard = prologue ? STANDARD_PROGRAM[0] : steady ? STANDARD_PROGRAM[1] : STANDARD_PROGRAM[2];

  assign slot_legal       = prologue | steady | epilogue;
  assign fixed_bits_legal = (value.bm == standard.bm) & (value.fwd == standard.fwd) & (value.bwd == standard.bwd) & (value.tail == standard.tail);
  assign ext_legal        = ~prologue | ~value.ext;

  // Fields the phase does not use are zero, used destinations never entry 0
  always_comb begin
    if (prologue) begin
      fields_legal = (value.backward_start == '0) & (value.prefetch_destination == '0) & (value.end_destination == '0) & (value.tail_destination == '0);
    end else if (steady) begin
      fields_legal = (value.forward_start == '0) & (value.tail_destination == '0) & (value.prefetch_destination != '0) & (value.end_destination != '0);
    end else begin
      fields_legal = (value.forward_start == '0) & (value.prefetch_destination == '0) & (value.end_destination != '0) & (value.tail_destination != '0);
    end
  end

  assign legal_write = write & slot_legal & fixed_bits_legal & ext_legal & fields_legal;

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------

  // Each slot keeps only the fields that its phase uses, so a legal word
  // leaves every other bit at the standard program. Every slot has its own
  // gate, which also opens during reset, so the reset value lands even
  // without a falling reset edge.
  for (genvar n = 0; n < 6; n++) begin : g_slot
    localparam bundle_t STANDARD = STANDARD_PROGRAM[n];

    logic    slot_clk;
    bundle_t slot_value;

    tdec_clock_gate slot_gate (
      .clk         (clk),
      .enable      ((legal_write & (slot == 3'(n))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (n % 3 == PHASE_PROLOGUE) begin : g_prologue
      entry_t forward_start;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          forward_start <= STANDARD.forward_start;
        end else begin
          forward_start <= value.forward_start;
        end
      end

      always_comb begin
        slot_value               = STANDARD;
        slot_value.forward_start = forward_start;
      end
    end else if (n % 3 == PHASE_STEADY) begin : g_steady
      logic   ext;
      entry_t backward_start;
      entry_t prefetch_destination;
      entry_t end_destination;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          ext                  <= STANDARD.ext;
          backward_start       <= STANDARD.backward_start;
          prefetch_destination <= STANDARD.prefetch_destination;
          end_destination      <= STANDARD.end_destination;
        end else begin
          ext                  <= value.ext;
          backward_start       <= value.backward_start;
          prefetch_destination <= value.prefetch_destination;
          end_destination      <= value.end_destination;
        end
      end

      always_comb begin
        slot_value                      = STANDARD;
        slot_value.ext                  = ext;
        slot_value.backward_start       = backward_start;
        slot_value.prefetch_destination = prefetch_destination;
        slot_value.end_destination      = end_destination;
      end
    end else begin : g_epilogue
      logic   ext;
      entry_t backward_start;
      entry_t end_destination;
      entry_t tail_destination;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          ext              <= STANDARD.ext;
          backward_start   <= STANDARD.backward_start;
          end_destination  <= STANDARD.end_destination;
          tail_destination <= STANDARD.tail_destination;
        end else begin
          ext              <= value.ext;
          backward_start   <= value.backward_start;
          end_destination  <= value.end_destination;
          tail_destination <= value.tail_destination;
        end
      end

      always_comb begin
        slot_value                  = STANDARD;
        slot_value.ext              = ext;
        slot_value.backward_start   = backward_start;
        slot_value.end_destination  = end_destination;
        slot_value.tail_destination = tail_destination;
      end
    end

    assign bundles[n] = slot_value;
  end

endmodule
