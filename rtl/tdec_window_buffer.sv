// ============================================================================
// tdec_window_buffer.sv
// Ping-pong window buffers of forward metrics and branch inputs
// ============================================================================

module tdec_window_buffer import tdec_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,

  // Forward side writes one word per step pair
  input  logic                 write_valid,
  input  logic                 write_parity,
  input  logic [5:0]           write_address,
  input  logic [127:0]         write_word,

  // Backward side reads the other buffer in reverse
  input  logic                 read_valid,
  input  logic                 read_parity,
  input  logic [5:0]           read_address,
  output logic [127:0]         read_word,

  // W0 W1 (buffer 0) and W2 W3 (buffer 1)
  output logic [3:0]           mem_req,
  output logic [3:0]           mem_we,
  output logic [3:0][5:0]      mem_addr,
  output logic [3:0][63:0]     mem_wdata,
  input  logic [3:0][63:0]     mem_rdata
);

  localparam int MEMORY_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_macro
    localparam logic BUFFER = (i >= 2);

    logic write_here;
    logic read_here;

    assign write_here   = write_valid && (write_parity == BUFFER);
    assign read_here    = read_valid && (read_parity == BUFFER);
    assign mem_req[i]   = write_here || read_here;
    assign mem_we[i]    = write_here;
    assign mem_addr[i]  = write_here ? write_address : read_address;
    assign mem_wdata[i] = write_word[64 * (i % 2) +: 64];
  end

  // --------------------------------------------------------------------------
  // Buffer select and backward input registers
  // --------------------------------------------------------------------------

  logic [MEMORY_LATENCY-1:0] parity_delay;
  logic [MEMORY_LATENCY-1:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_delay <= '0;
      valid_delay  <= '0;
    end else begin
      parity_delay <= {parity_delay[MEMORY_LATENCY-2:0], read_parity};
      valid_delay  <= {valid_delay[MEMORY_LATENCY-2:0], read_valid};
    end
  end

  logic         data_parity;
  logic [127:0] selected_word;

  assign data_parity = parity_delay[MEMORY_LATENCY - 1];

  always_ff @(posedge clk) begin
    if (valid_delay[MEMORY_LATENCY - 1]) begin
      selected_word <= data_parity ? {mem_rdata[3], mem_rdata[2]} : {mem_rdata[1], mem_rdata[0]};
    end
  end

  // A second register splits the wire from the buffer macros to the backward
  // BMU and extrinsic unit. It costs one cycle of drain per half-iteration.
  // It needs no enable, because the word before it holds between reads.
  always_ff @(posedge clk) begin
    read_word <= selected_word;
  end

endmodule
