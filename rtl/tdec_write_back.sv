// ============================================================================
// tdec_write_back.sv
// Extrinsic write-back and hard-decision bit writes
// ============================================================================

module tdec_write_back import tdec_pkg::*; (
  input  logic                           valid,
  input  logic                           ext_enable,
  input  logic                           final_half,
  input  logic [1:0][POSITION_WIDTH-1:0] position,
  input  logic [1:0][EXT_WIDTH-1:0]      extrinsic,
  input  logic [1:0]                     hard,

  // Extrinsic banks, port B, E0 E1 E2 O0 O1 O2
  output logic [5:0]                     bank_wr_req,
  output logic [5:0][9:0]                bank_wr_addr,
  output logic [5:0][31:0]               bank_wr_data,
  output logic [5:0][31:0]               bank_wr_mask,

  // Hard decisions into B0 (even positions) and B1 (odd positions)
  output logic [1:0]                     hd_req,
  output logic [1:0][7:0]                hd_addr,
  output logic [1:0][47:0]               hd_wdata,
  output logic [1:0][47:0]               hd_wmask
);

  localparam logic [31:0] EXT_MASK = 32'h00FF_0000;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] strip;
    logic [4:0] bit_index;
    logic       write_ext;
    logic       write_hard;

    assign strip      = position[lane][12:11];
    assign bit_index  = position[lane][5:1];
    assign write_ext  = valid && ext_enable;
    assign write_hard = valid && final_half;

    // Extrinsic byte, in place

    for (genvar s = 0; s < 3; s++) begin : g_strip
      logic select;

      assign select                     = write_ext && (strip == 2'(s));
      assign bank_wr_req[3 * lane + s]  = select;
      assign bank_wr_addr[3 * lane + s] = select ? position[lane][10:1] : '0;
      assign bank_wr_data[3 * lane + s] = select ? {8'd0, extrinsic[lane], 16'd0} : '0;
      assign bank_wr_mask[3 * lane + s] = select ? EXT_MASK : '0;
    end

    // Hard decision, bit (p/2)%32 of word p/64

    assign hd_req[lane]   = write_hard;
    assign hd_addr[lane]  = write_hard ? {1'b0, position[lane][12:6]} : '0;
    assign hd_wdata[lane] = write_hard ? (48'(hard[lane]) << bit_index) : '0;
    assign hd_wmask[lane] = write_hard ? (48'd1 << bit_index) : '0;
  end

endmodule
