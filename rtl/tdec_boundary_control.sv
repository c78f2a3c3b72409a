// ============================================================================
// tdec_boundary_control.sv
// Boundary-metric reads and writes, hard-decision port sharing
// ============================================================================

module tdec_boundary_control import tdec_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                decoder,
  input  logic                first_iteration,

  // Prefetch for the next backward window
  input  logic                prefetch_valid,
  input  logic [5:0]          prefetch_window,
  output logic                prefetch_write,
  output metric_t [7:0]       prefetch_metrics,

  // Metrics at the start of a finished window
  input  logic                store_valid,
  input  logic [5:0]          store_window,
  input  metric_t [7:0]       store_metrics,

  // Hard decisions from the write-back
  input  logic [1:0]          hd_req,
  input  logic [1:0][7:0]     hd_addr,
  input  logic [1:0][47:0]    hd_wdata,
  input  logic [1:0][47:0]    hd_wmask,

  // B0 and B1, one 96-bit entry {B1, B0}
  output logic [1:0]          mem_req,
  output logic [1:0]          mem_we,
  output logic [1:0][7:0]     mem_addr,
  output logic [1:0][47:0]    mem_wdata,
  output logic [1:0][47:0]    mem_wmask,
  input  logic [1:0][47:0]    mem_rdata
);

  localparam int MEMORY_LATENCY = 3;
  localparam int METRIC_BITS    = 8 * W;

  // The first iteration prefetches the uniform vector without a read, since
  // the memories still hold the previous block's metrics
  logic prefetch_read;

  assign prefetch_read = prefetch_valid && !first_iteration;

  // Entries 0..127 hold decoder 0, 128..255 decoder 1
  logic [7:0] prefetch_entry;
  logic [7:0] store_entry;

  assign prefetch_entry = {decoder, 1'b0, prefetch_window};
  assign store_entry    = {decoder, 1'b0, store_window};

  logic [95:0] store_word;

  assign store_word = 96'(store_metrics);

  // --------------------------------------------------------------------------
  // Port sharing
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_macro
    assign mem_req[i]   = prefetch_read || store_valid || hd_req[i];
    assign mem_we[i]    = store_valid || hd_req[i];
    assign mem_addr[i]  = prefetch_read ? prefetch_entry : store_valid ? store_entry : hd_addr[i];
    assign mem_wdata[i] = store_valid ? store_word[48 * i +: 48] : hd_wdata[i];
    assign mem_wmask[i] = store_valid ? {48{1'b1}} : hd_wmask[i];
  end

  // --------------------------------------------------------------------------
  // Prefetch return
  // --------------------------------------------------------------------------

  logic [MEMORY_LATENCY-1:0] prefetch_delay;
  logic [MEMORY_LATENCY-1:0] uniform_delay;
  logic [95:0]               read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_delay <= '0;
      uniform_delay  <= '0;
    end else begin
      prefetch_delay <= {prefetch_delay[MEMORY_LATENCY-2:0], prefetch_valid};
      uniform_delay  <= {uniform_delay[MEMORY_LATENCY-2:0], prefetch_valid && first_iteration};
    end
  end

  assign read_word        = {mem_rdata[1], mem_rdata[0]};
  assign prefetch_write   = prefetch_delay[MEMORY_LATENCY - 1];
  assign prefetch_metrics = uniform_delay[MEMORY_LATENCY - 1] ? '0 : read_word[METRIC_BITS-1:0];

endmodule
