// ============================================================================
// tdec_llr_load.sv
// LLR block load, framing check and tail metrics
// ============================================================================

module tdec_llr_load import tdec_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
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
  assign data_beat  = (beat < data_beats);
  assign final_beat = (beat == data_beats + 12'd1);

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

  logic [5:0]  bank_request;
  logic [9:0]  bank_address;
  logic [15:0] even_word;
  logic [15:0] odd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= '0;
      bank_address <= '0;
      even_word    <= '0;
      odd_word     <= '0;
    end else begin
      bank_request <= '0;
      if (accept && (state == LOAD) && data_beat) begin
        bank_request <= 6'b001001 << beat[11:10];
        bank_address <= beat[9:0];
        even_word    <= {data[15:8], data[7:0]};
        odd_word     <= {data[39:32], data[31:24]};
      end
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
      parity_word    <= '0;
      parity_request <= 1'b0;
      parity_address <= '0;
    end else begin
      parity_request <= 1'b0;
      if (accept && (state == LOAD) && data_beat) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (beat[1:0] == 2'(slot)) begin
            parity_word[16 * slot +: 16] <= {data[47:40], data[23:16]};
          end
        end
        if (beat[1:0] == 2'd3) begin
          parity_request <= 1'b1;
          parity_address <= beat[11:2];
        end
      end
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

  logic [47:0]   tail_beat;
  logic [1:0]    tail_pending;
  metric_t [7:0] tail_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_beat    <= '0;
      tail_pending <= '0;
    end else begin
      tail_pending <= '0;
      if (accept && (state == LOAD) && !data_beat) begin
        tail_beat       <= data;
        tail_pending[0] <= !final_beat;
        tail_pending[1] <= final_beat;
      end
    end
  end

  tdec_tail_metrics tail (
    .tail_beat (tail_beat),
    .metrics   (tail_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_metrics <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (tail_pending[d]) begin
          tail_metrics[d] <= tail_result;
        end
      end
    end
  end

endmodule
