// ============================================================================
// tdec_hd_output.sv
// Hard-decision stream from the boundary memories
// ============================================================================

module tdec_hd_output import tdec_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [12:0]         block_size,
  input  logic                start,
  input  logic                send_error,
  output logic                done,
  output logic [1:0]          mem_req,
  output logic [1:0][7:0]     mem_addr,
  input  logic [1:0][47:0]    mem_rdata,
  output logic                hd_tvalid,
  input  logic                hd_tready,
  output logic [31:0]         hd_tdata,
  output logic                hd_tlast,
  output logic                hd_tuser
);

  // Three entries of two beats cover the read latency at one beat per cycle
  localparam int DEPTH = 3;

  // --------------------------------------------------------------------------
  // Block constants
  // --------------------------------------------------------------------------

  // The counts and the tail mask are registered at start, because the
  // configuration copy is far away and the size stays fixed for the block.
  // The gates in this unit also open during reset, so the reset values land
  // even without a falling reset edge.
  logic [7:0]  beat_count;
  logic [4:0]  tail_bits;
  logic [6:0]  entry_count;
  logic [7:0]  last_index;
  logic [31:0] tail_mask;
  logic        constant_clk;

  assign beat_count = 8'((block_size + 13'd31) >> 5);
  assign tail_bits  = block_size[4:0];

  tdec_clock_gate constant_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      last_index  <= '0;
      tail_mask   <= '0;
    end else begin
      entry_count <= 7'((beat_count + 8'd1) >> 1);
      last_index  <= beat_count - 8'd1;
      tail_mask   <= (tail_bits != 5'd0) ? ~(32'hffffffff << tail_bits) : 32'hffffffff;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic       active;
  logic       issue;
  logic [6:0] read_entry;
  logic [1:0] reserved;
  logic       release_entry;
  logic [2:0] in_flight;

  assign issue = active && (read_entry < entry_count) && (reserved < 2'(DEPTH));

  for (genvar m = 0; m < 2; m++) begin : g_memory
    assign mem_req[m]  = issue;
    assign mem_addr[m] = issue ? {1'b0, read_entry} : 8'h00;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
      reserved   <= '0;
      in_flight  <= '0;
    end else begin
      if (start) begin
        read_entry <= '0;
      end else if (issue) begin
        read_entry <= read_entry + 7'd1;
      end
      reserved  <= reserved + 2'(issue) - 2'(release_entry);
      in_flight <= {in_flight[1:0], issue};
    end
  end

  // --------------------------------------------------------------------------
  // Entry buffer
  // --------------------------------------------------------------------------

  // Even beats take the low halves, with bit 2b from B0 and bit 2b+1 from B1
  function automatic logic [31:0] interleave(input logic [15:0] even, input logic [15:0] odd);
    logic [31:0] result;
    for (int b = 0; b < 16; b++) begin
      result[2 * b]     = even[b];
      result[2 * b + 1] = odd[b];
    end
    return result;
  endfunction

  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic                   read_half;
  logic [1:0]             stored;
  logic                   take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (start) begin
      write_slot <= '0;
    end else if (in_flight[2]) begin
      write_slot <= (write_slot == 2'(DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
    end
  end

  logic [DEPTH-1:0] entry_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    tdec_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((in_flight[2] && !start && (write_slot == 2'(slot))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {interleave(mem_rdata[0][31:16], mem_rdata[1][31:16]), interleave(mem_rdata[0][15:0], mem_rdata[1][15:0])};
      end
    end

    assign entry[slot] = word;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [7:0]  beat;
  logic        last_beat;
  logic [31:0] beat_mask;
  logic        error_pending;
  logic        load_beat;
  logic        load_error;

  assign last_beat     = (beat == last_index);
  assign beat_mask     = last_beat ? tail_mask : 32'hffffffff;
  assign take          = !hd_tvalid || hd_tready;
  assign load_beat     = active && take && (stored != 2'd0);
  assign load_error    = !active && take && error_pending;
  assign release_entry = load_beat && (read_half || last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      error_pending <= 1'b0;
      read_slot     <= '0;
      stored        <= '0;
      hd_tvalid     <= 1'b0;
      hd_tlast      <= 1'b0;
      hd_tuser      <= 1'b0;
      done          <= 1'b0;
    end else begin
      done   <= hd_tvalid && hd_tready && hd_tlast;
      stored <= stored + 2'(in_flight[2]) - 2'(release_entry);

      if (send_error) begin
        error_pending <= 1'b1;
      end else if (load_error) begin
        error_pending <= 1'b0;
      end

      if (start) begin
        active    <= 1'b1;
        read_slot <= '0;
      end else if (load_beat) begin
        if (release_entry) begin
          read_slot <= (read_slot == 2'(DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
        end
        if (last_beat) begin
          active <= 1'b0;
        end
      end

      if (load_beat) begin
        hd_tvalid <= 1'b1;
        hd_tlast  <= last_beat;
        hd_tuser  <= 1'b0;
      end else if (load_error) begin
        hd_tvalid <= 1'b1;
        hd_tlast  <= 1'b1;
        hd_tuser  <= 1'b1;
      end else if (hd_tready) begin
        hd_tvalid <= 1'b0;
        hd_tlast  <= 1'b0;
        hd_tuser  <= 1'b0;
      end
    end
  end

  // Beat position
  logic beat_clk;

  tdec_clock_gate beat_gate (
    .clk         (clk),
    .enable      (start | load_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= '0;
      read_half <= 1'b0;
    end else if (start) begin
      beat      <= '0;
      read_half <= 1'b0;
    end else begin
      beat      <= beat + 8'd1;
      read_half <= !read_half && !release_entry;
    end
  end

  // Output data
  logic data_clk;

  tdec_clock_gate data_gate (
    .clk         (clk),
    .enable      (load_beat | load_error | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_tdata <= '0;
    end else if (load_beat) begin
      hd_tdata <= entry[read_slot][32 * read_half +: 32] & beat_mask;
    end else begin
      hd_tdata <= '0;
    end
  end

endmodule
