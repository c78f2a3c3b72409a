// ============================================================================
// tdec_read_path.sv
// Bank steering, strip select and branch-input saturation
// ============================================================================

module tdec_read_path import tdec_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               decoder,

  // Forward stream at the QPP address register
  input  logic                               issue_valid,
  input  logic [11:0]                        issue_step,
  input  logic                               issue_parity,
  input  logic [1:0][POSITION_WIDTH-1:0]     issue_position,

  // Extrinsic banks, port A, E0 E1 E2 O0 O1 O2
  output logic [5:0]                         bank_rd_req,
  output logic [5:0][9:0]                    bank_rd_addr,
  input  logic [5:0][31:0]                   bank_rd_data,

  // Second-parity memory
  output logic                               p2_req,
  output logic [9:0]                         p2_addr,
  input  logic [63:0]                        p2_rdata,

  // BMU input register
  output logic                               branch_valid,
  output logic                               branch_first,
  output logic [5:0]                         branch_address,
  output logic                               branch_parity,
  output logic [1:0][SYSAPR_WIDTH-1:0]       branch_sysapr,
  output logic [1:0][PARITY_WIDTH-1:0]       branch_parity_llr
);

  // Request to capture register in the memory wrappers
  localparam int MEMORY_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Lane to bank steering: lane 0 reads even banks, lane 1 odd banks
  // --------------------------------------------------------------------------

  logic [1:0][1:0] strip;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign strip[lane] = issue_position[lane][12:11];

    for (genvar s = 0; s < 3; s++) begin : g_strip
      assign bank_rd_req[3 * lane + s]  = issue_valid && (strip[lane] == 2'(s));
      assign bank_rd_addr[3 * lane + s] = issue_position[lane][10:1];
    end
  end

  // Eight second-parity LLRs to a word, one read every fourth step pair. The
  // address is held at zero between reads because the load shares the port.
  assign p2_req  = issue_valid && decoder && (issue_step[1:0] == 2'd0);
  assign p2_addr = p2_req ? issue_step[11:2] : '0;

  // --------------------------------------------------------------------------
  // Tags alongside the memory access
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       first;
    logic [5:0] address;
    logic       parity;
    logic [1:0] pair;
    logic [1:0] even_strip;
    logic [1:0] odd_strip;
  } tag_t;

  tag_t issue_tag;
  tag_t tag [MEMORY_LATENCY];

  assign issue_tag.valid      = issue_valid;
  assign issue_tag.first      = issue_valid && (issue_step == '0);
  assign issue_tag.address    = issue_step[5:0];
  assign issue_tag.parity     = issue_parity;
  assign issue_tag.pair       = issue_step[1:0];
  assign issue_tag.even_strip = strip[0];
  assign issue_tag.odd_strip  = strip[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MEMORY_LATENCY; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[0] <= issue_tag;
      for (int i = 1; i < MEMORY_LATENCY; i++) begin
        tag[i] <= tag[i - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Strip select and saturation
  // --------------------------------------------------------------------------

  tag_t                         data_tag;
  logic [1:0][31:0]             word;
  logic [1:0][7:0]              second_parity;
  logic [1:0][SYSAPR_WIDTH-1:0] sysapr;
  logic [1:0][PARITY_WIDTH-1:0] parity;

  assign data_tag = tag[MEMORY_LATENCY - 1];
  assign word[0]  = bank_rd_data[data_tag.even_strip];
  assign word[1]  = bank_rd_data[3 + data_tag.odd_strip];

  for (genvar lane = 0; lane < 2; lane++) begin : g_saturate
    logic signed [LLR_WIDTH:0] sum;

    assign second_parity[lane] = p2_rdata[16 * data_tag.pair + 8 * lane +: 8];
    assign sum                 = (LLR_WIDTH + 1)'(signed'(word[lane][7:0])) + (LLR_WIDTH + 1)'(signed'(word[lane][23:16]));
    assign sysapr[lane]        = saturate_sysapr(sum);
    assign parity[lane]        = saturate_parity(decoder ? second_parity[lane] : word[lane][15:8]);
  end

  // --------------------------------------------------------------------------
  // BMU input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid   <= 1'b0;
      branch_first   <= 1'b0;
      branch_address <= '0;
      branch_parity  <= 1'b0;
    end else begin
      branch_valid   <= data_tag.valid;
      branch_first   <= data_tag.first;
      branch_address <= data_tag.address;
      branch_parity  <= data_tag.parity;
    end
  end

  always_ff @(posedge clk) begin
    if (data_tag.valid) begin
      branch_sysapr     <= sysapr;
      branch_parity_llr <= parity;
    end
  end

endmodule
