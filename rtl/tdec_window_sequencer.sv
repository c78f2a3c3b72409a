// ============================================================================
// tdec_window_sequencer.sv
// Window slots, half-iterations and bundle replay
// ============================================================================

module tdec_window_sequencer import tdec_pkg::*; (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  config_t       cfg,
  input  bundle_t [5:0] bundles,
  input  logic          start,
  output logic          done,

  // Half-iteration
  output logic          decoder,
  output logic          first_iteration,
  output logic          final_half,
  output logic          prepare,

  // Forward stream, aligned with the QPP address register
  output logic          forward_valid,
  output logic [11:0]   forward_step,
  output logic          forward_parity,
  output logic          forward_last,

  // Backward stream, aligned with the window-buffer read
  output logic          backward_valid,
  output logic [5:0]    backward_address,
  output logic [5:0]    backward_window,
  output logic          backward_first,
  output logic          backward_last,
  output logic          backward_epilogue,
  output logic          backward_ext,

  // Boundary prefetch
  output logic          prefetch_valid,
  output logic [5:0]    prefetch_window
);

  // Backward reads trail the forward issue by its latency to the window
  // buffer, so a window is read back from the cycle after its last write.
  localparam int BACKWARD_DELAY = 4;

  // The last write-back is presented 13 cycles after the last backward issue,
  // and the next half-iteration may read the banks only after it is written.
  localparam int DRAIN_CYCLES   = 12;

  // Boundary stores fall on slot cycle 10 and the hard-decision writes leave
  // cycle 12 free behind a bubble, so the prefetch read takes cycle 12.
  localparam int PREFETCH_CYCLE = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] half;
  logic [5:0] slot;
  logic [6:0] cycle;
  logic [3:0] drain_count;

  // --------------------------------------------------------------------------
  // Window geometry
  // --------------------------------------------------------------------------

  // Registered from the block's configuration, which is stable from the
  // load onwards, to keep the subtraction out of the slot control.
  logic [5:0]  window_count;
  logic [5:0]  last_window;
  logic [6:0]  last_length;
  logic [4:0]  final_index;
  logic [11:0] last_start;
  logic [11:0] last_difference;

  assign last_start      = {cfg.window_count[5:0] - 6'd1, 6'd0};
  assign last_difference = cfg.block_size[12:1] - last_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      last_window  <= '0;
      last_length  <= '0;
      final_index  <= '0;
    end else begin
      window_count <= cfg.window_count[5:0];
      last_window  <= cfg.window_count[5:0] - 6'd1;
      last_length  <= last_difference[6:0];
      final_index  <= {cfg.iterations, 1'b0} - 5'd1;
    end
  end

  // The lengths of the next slot are prepared while the current one runs and
  // take effect when it ends, so the stream valids compare the cycle count
  // with registers only.
  logic [5:0] upcoming_slot;
  logic [6:0] upcoming_forward;
  logic [6:0] upcoming_backward;
  logic [6:0] upcoming_longest;
  logic       upcoming_bubble;
  logic       slot_change;

  assign upcoming_slot     = (state == PREPARE) ? 6'd0 : slot + 6'd1;
  assign upcoming_forward  = (upcoming_slot > last_window) ? 7'd0 : (upcoming_slot == last_window) ? last_length : 7'd64;
  assign upcoming_backward = (upcoming_slot == 6'd0) ? 7'd0 : (upcoming_slot == window_count) ? last_length : 7'd64;
  assign upcoming_longest  = (upcoming_forward > upcoming_backward) ? upcoming_forward : upcoming_backward;

  // One idle cycle per slot of the final half-iteration makes room for the prefetch
  assign upcoming_bubble   = final_half && !first_iteration && ({1'b0, upcoming_slot} + 7'd3 <= {1'b0, window_count});

  logic [6:0] forward_length;
  logic [6:0] backward_length;
  logic [6:0] slot_last_cycle;
  logic       last_slot;
  logic       slot_end;
  logic       half_end;

  // The gate also opens during reset, so the reset values land even without
  // a falling reset edge.
  logic slot_clk;

  tdec_clock_gate slot_gate (
    .clk         (clk),
    .enable      (slot_change | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_length  <= '0;
      backward_length <= '0;
      slot_last_cycle <= '0;
      last_slot       <= 1'b0;
    end else begin
      forward_length  <= upcoming_forward;
      backward_length <= upcoming_backward;
      slot_last_cycle <= upcoming_longest + 7'(upcoming_bubble) - 7'd1;
      last_slot       <= (upcoming_slot == window_count);
    end
  end

  assign slot_change = (state == PREPARE) || ((state == RUN) && slot_end && !half_end);
  assign slot_end    = (cycle == slot_last_cycle);
  assign half_end    = slot_end && last_slot;

  // --------------------------------------------------------------------------
  // Half-iteration
  // --------------------------------------------------------------------------

  assign decoder         = half[0];
  assign first_iteration = (half[3:1] == 3'd0);
  assign final_half      = ({1'b0, half} == final_index);
  assign prepare         = (state == PREPARE);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      half        <= '0;
      slot        <= '0;
      cycle       <= '0;
      drain_count <= '0;
      done        <= 1'b0;
    end else begin
      done <= (state == FINISH);
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            half  <= '0;
          end
        end

        PREPARE: begin
          state <= RUN;
          slot  <= '0;
          cycle <= '0;
        end

        RUN: begin
          if (half_end) begin
            state       <= DRAIN;
            drain_count <= '0;
          end else if (slot_end) begin
            slot  <= slot + 6'd1;
            cycle <= '0;
          end else begin
            cycle <= cycle + 7'd1;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            if (final_half) begin
              state <= FINISH;
            end else begin
              state <= PREPARE;
              half  <= half + 4'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Slot bundle
  // --------------------------------------------------------------------------

  // The loop buffer holds BM, FWD, BWD and TAIL to the standard program, so
  // the passes follow the slot phase. EXT is taken from the bundle.
  logic [1:0] phase;
  logic [2:0] slot_index;
  bundle_t    bundle;

  assign phase      = (slot == 6'd0) ? 2'd0 : (slot == window_count) ? 2'd2 : 2'd1;
  assign slot_index = decoder ? (3'd3 + 3'(phase)) : 3'(phase);
  assign bundle     = bundles[slot_index];

  // --------------------------------------------------------------------------
  // Forward stream
  // --------------------------------------------------------------------------

  logic running;

  assign running        = (state == RUN);
  assign forward_valid  = running && (cycle < forward_length);
  assign forward_step   = {slot, cycle[5:0]};
  assign forward_parity = slot[0];
  assign forward_last   = (cycle == forward_length - 7'd1);

  // --------------------------------------------------------------------------
  // Backward stream
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [5:0] address;
    logic [5:0] window;
    logic       first;
    logic       last;
    logic       epilogue;
    logic       ext;
  } backward_t;

  backward_t backward_issue;
  backward_t backward_delay [BACKWARD_DELAY];
  logic [6:0] reverse_offset;

  assign reverse_offset          = backward_length - 7'd1 - cycle;
  assign backward_issue.valid    = running && (cycle < backward_length);
  assign backward_issue.address  = reverse_offset[5:0];
  assign backward_issue.window   = slot - 6'd1;
  assign backward_issue.first    = backward_issue.valid && (cycle == 7'd0);
  assign backward_issue.last     = (cycle == backward_length - 7'd1);
  assign backward_issue.epilogue = (phase == 2'(PHASE_EPILOGUE));
  assign backward_issue.ext      = bundle.ext;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BACKWARD_DELAY; i++) begin
        backward_delay[i] <= '0;
      end
    end else begin
      backward_delay[0] <= backward_issue;
      for (int i = 1; i < BACKWARD_DELAY; i++) begin
        backward_delay[i] <= backward_delay[i - 1];
      end
    end
  end

  assign backward_valid    = backward_delay[BACKWARD_DELAY - 1].valid;
  assign backward_address  = backward_delay[BACKWARD_DELAY - 1].address;
  assign backward_window   = backward_delay[BACKWARD_DELAY - 1].window;
  assign backward_first    = backward_delay[BACKWARD_DELAY - 1].first;
  assign backward_last     = backward_delay[BACKWARD_DELAY - 1].last;
  assign backward_epilogue = backward_delay[BACKWARD_DELAY - 1].epilogue;
  assign backward_ext      = backward_delay[BACKWARD_DELAY - 1].ext;

  // --------------------------------------------------------------------------
  // Boundary prefetch
  // --------------------------------------------------------------------------

  // Slot s fetches boundary entry s+1 for the backward pass of window s, in
  // the first iteration as a write of the uniform vector
  assign prefetch_valid  = running && (cycle == 7'(PREFETCH_CYCLE)) && ({1'b0, slot} + 7'd2 <= {1'b0, window_count});
  assign prefetch_window = slot + 6'd1;

endmodule
