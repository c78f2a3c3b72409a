// ============================================================================
// tdec_llr_load.sv
// LLR block load, framing check and tail metrics
// ============================================================================

module tdec_llr_load import tdec_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                llr_abort_n,
  input  config_t             cfg,
  input  logic                cfg_valid,
  input  logic                start,
  output logic                done,
  output logic                error,
  input  logic                fifo_valid,
  input  logic [48:0]         fifo_data,
  output logic                fifo_ready,
  output metric_t [1:0][7:0]  tail_metrics,
  output logic [5:0]          bank_wr_req,
  output logic [5:0][9:0]     bank_wr_addr,
  output logic [5:0][31:0]    bank_wr_data,
  output logic [5:0][31:0]    bank_wr_mask,
  output logic                p2_req,
  output logic                p2_we,
  output logic [9:0]          p2_addr,
  output logic [63:0]         p2_wdata,
  output logic [63:0]         p2_wmask
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DISCARD,
    ABORT,
    FINISH
  } state_t;

  state_t      state;
  logic [11:0] beat;
  logic        accept;
  logic        last;
  logic [47:0] data;
  logic [11:0] data_beats;
  logic        data_beat;
  logic        final_beat;

  assign fifo_ready = ((state == LOAD) || (state == DISCARD)) && llr_abort_n;
  assign accept     = fifo_valid && fifo_ready;
  assign last       = fifo_data[48];
  assign data       = fifo_data[47:0];
  assign data_beats = cfg.block_size[12:1];

  // Two registers place the beat against the block size, because the
  // configuration copy is far away and a compare would otherwise sit in front
  // of the write enables and the framing. data_beat holds beat < data_beats
  // and is updated one beat ahead. LOAD is entered only from IDLE with beat 0
  // and a legal size, and it ends at the second tail beat, so the final beat
  // is the tail beat after the first one.
  logic tail_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_beat <= 1'b0;
      tail_seen <= 1'b0;
    end else if (start && (state == IDLE)) begin
      data_beat <= 1'b1;
      tail_seen <= 1'b0;
    end else if (accept && (state == LOAD)) begin
      if (data_beat) begin
        data_beat <= (beat + 12'd1 != data_beats);
      end else begin
        tail_seen <= 1'b1;
      end
    end
  end

  assign final_beat = !data_beat && tail_seen;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beat  <= '0;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      case (state)
        IDLE: begin
          beat <= '0;
          if (start) begin
            if (!llr_abort_n) begin
              state <= ABORT;
            end else if (!cfg_valid) begin
              state <= DISCARD;
            end else begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          if (!llr_abort_n) begin
            state <= ABORT;
          end else if (accept) begin
            beat <= beat + 12'd1;
            if (last && final_beat) begin
              state <= FINISH;
            end else if (last) begin
              state <= IDLE;
              error <= 1'b1;
            end else if (final_beat) begin
              state <= DISCARD;
            end
          end
        end

        DISCARD: begin
          if (!llr_abort_n) begin
            state <= ABORT;
          end else if (accept && last) begin
            state <= IDLE;
            error <= 1'b1;
          end
        end

        ABORT: begin
          if (llr_abort_n) begin
            state <= IDLE;
            error <= 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------

  logic        data_write;
  logic [5:0]  bank_request;
  logic [9:0]  bank_address;
  logic [15:0] even_word;
  logic [15:0] odd_word;
  logic        bank_clk;

  assign data_write = accept && (state == LOAD) && data_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= '0;
    end else begin
      bank_request <= '0;
      if (data_write) begin
        bank_request <= 6'b001001 << beat[11:10];
      end
    end
  end

  // The gates in this unit also open during reset, so the reset values land
  // even without a falling reset edge.
  tdec_clock_gate bank_gate (
    .clk         (clk),
    .enable      (data_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_address <= '0;
      even_word    <= '0;
      odd_word     <= '0;
    end else begin
      bank_address <= beat[9:0];
      even_word    <= {data[15:8], data[7:0]};
      odd_word     <= {data[39:32], data[31:24]};
    end
  end

  // Every signal of a bank stays 0 unless that bank is written
  for (genvar b = 0; b < 6; b++) begin : g_bank
    assign bank_wr_req[b]  = bank_request[b];
    assign bank_wr_addr[b] = bank_address & {10{bank_request[b]}};
    assign bank_wr_data[b] = {16'h0000, ((b < 3) ? even_word : odd_word) & {16{bank_request[b]}}};
    assign bank_wr_mask[b] = {32{bank_request[b]}};
  end

  // --------------------------------------------------------------------------
  // Second parity, eight positions to a word
  // --------------------------------------------------------------------------

  logic [63:0] parity_word;
  logic        parity_request;
  logic [9:0]  parity_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_request <= 1'b0;
    end else begin
      parity_request <= data_write && (beat[1:0] == 2'd3);
    end
  end

  // One gate per quarter of the word, the last also takes the address
  logic [3:0] parity_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_parity
    tdec_clock_gate parity_gate (
      .clk         (clk),
      .enable      ((data_write && (beat[1:0] == 2'(slot))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (parity_clk[slot])
    );

    logic [15:0] quarter;

    always_ff @(posedge parity_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        quarter <= '0;
      end else begin
        quarter <= {data[47:40], data[23:16]};
      end
    end

    assign parity_word[16 * slot +: 16] = quarter;
  end

  always_ff @(posedge parity_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      parity_address <= '0;
    end else begin
      parity_address <= beat[11:2];
    end
  end

  // The word register is overwritten by the next beat only at the edge that
  // samples this write, so the write still sees the complete word.
  assign p2_req   = parity_request;
  assign p2_we    = parity_request;
  assign p2_addr  = parity_address & {10{parity_request}};
  assign p2_wdata = parity_word & {64{parity_request}};
  assign p2_wmask = {64{parity_request}};

  // --------------------------------------------------------------------------
  // Tail metrics, one decoder per cycle
  // --------------------------------------------------------------------------

  logic          tail_write;
  logic [47:0]   tail_beat;
  logic [1:0]    tail_pending;
  metric_t [7:0] tail_result;
  logic          tail_beat_clk;

  assign tail_write = accept && (state == LOAD) && !data_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= '0;
    end else begin
      tail_pending[0] <= tail_write && !final_beat;
      tail_pending[1] <= tail_write && final_beat;
    end
  end

  tdec_clock_gate tail_beat_gate (
    .clk         (clk),
    .enable      (tail_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_beat_clk)
  );

  always_ff @(posedge tail_beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_beat <= '0;
    end else begin
      tail_beat <= data;
    end
  end

  tdec_tail_metrics tail (
    .tail_beat (tail_beat),
    .metrics   (tail_result)
  );

  logic [1:0] tail_metrics_clk;

  for (genvar d = 0; d < 2; d++) begin : g_tail_metrics
    tdec_clock_gate tail_metrics_gate (
      .clk         (clk),
      .enable      (tail_pending[d] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tail_metrics_clk[d])
    );

    metric_t [7:0] entry;

    always_ff @(posedge tail_metrics_clk[d] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= tail_result;
      end
    end

    assign tail_metrics[d] = entry;
  end

endmodule
