// ============================================================================
// tdec_llr_fifo.sv
// Asynchronous LLR beat FIFO with Gray pointers
// ============================================================================

module tdec_llr_fifo (
  // LLR side
  input  logic        llr_clk,
  input  logic        llr_rst_n,
  input  logic        scan_en,
  input  logic        llr_tvalid,
  output logic        llr_tready,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tlast,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_valid,
  output logic [48:0] fifo_data,
  input  logic        fifo_ready
);

  localparam int DEPTH         = 8;
  localparam int POINTER_WIDTH = 4;
  localparam int ENTRY_WIDTH   = 49;

  // ==========================================================================
  // LLR side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Skid register at the pins
  // --------------------------------------------------------------------------

  logic                   beat_accepted;
  logic                   input_valid;
  logic [ENTRY_WIDTH-1:0] input_beat;

  assign beat_accepted = llr_tvalid & llr_tready;

  always_ff @(posedge llr_clk or negedge llr_rst_n) begin
    if (!llr_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_accepted;
    end
  end

  logic input_clk;

  tdec_clock_gate input_gate (
    .clk         (llr_clk),
    .enable      (beat_accepted),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= {llr_tlast, llr_tdata};
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;

  assign write_pointer_next = write_pointer + POINTER_WIDTH'(input_valid);

  always_ff @(posedge llr_clk or negedge llr_rst_n) begin
    if (!llr_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one gated entry per slot
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]                  entry_clk;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tdec_clock_gate entry_gate (
      .clk         (llr_clk),
      .enable      (input_valid & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= input_beat;
    end

    assign entries[i] = entry;
  end

  // --------------------------------------------------------------------------
  // Read pointer seen from the LLR side
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_llr;
  logic [POINTER_WIDTH-1:0] read_pointer_llr;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_read_sync
    tdec_sync read_sync (
      .clk      (llr_clk),
      .rst_n    (llr_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_llr[i])
    );
  end

  always_comb begin
    read_pointer_llr[POINTER_WIDTH-1] = read_gray_llr[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      read_pointer_llr[i] = read_pointer_llr[i+1] ^ read_gray_llr[i];
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The count includes the beat in the skid register and the beat taken at
  // this edge, so a beat accepted now always finds a free entry.
  logic [POINTER_WIDTH-1:0] occupied_next;

  assign occupied_next = write_pointer_next - read_pointer_llr + POINTER_WIDTH'(beat_accepted);

  always_ff @(posedge llr_clk or negedge llr_rst_n) begin
    if (!llr_rst_n) begin
      llr_tready <= 1'b0;
    end else begin
      llr_tready <= (occupied_next < POINTER_WIDTH'(DEPTH));
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write pointer seen from the core side
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_gray_core;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_write_sync
    tdec_sync write_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_core[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  assign fifo_valid        = (read_gray != write_gray_core);
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(fifo_valid & fifo_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Entries are stable while the synchronized write pointer shows them
  assign fifo_data = entries[read_pointer[2:0]];

endmodule
