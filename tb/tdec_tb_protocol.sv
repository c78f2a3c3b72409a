// ============================================================================
// tdec_tb_protocol.sv
// Handshake and reset rules at the ports
// ============================================================================
`timescale 1ns / 1ps

module tdec_tb_protocol
  import tdec_tb_pkg::*;
(
  input logic        clk,
  input logic        llr_clk,
  input logic        rst_n,
  input logic        llr_rst_n,
  input logic        op_valid,
  input logic        op_ready,
  input logic [63:0] op_data,
  input logic        llr_tvalid,
  input logic        llr_tready,
  input logic [47:0] llr_tdata,
  input logic        llr_tlast,
  input logic        hd_tvalid,
  input logic        hd_tready,
  input logic [31:0] hd_tdata,
  input logic        hd_tlast,
  input logic        hd_tuser,
  input logic        bist_done,
  input logic        bist_fail
);

  // Reset synchronizer models
  // Each domain enters and leaves reset two of its own edges after the pin, so the
  // checks below use the state before the current edge.
  logic core_sync1  = 1'b1;
  logic core_sync2  = 1'b1;
  logic llr_sync1   = 1'b1;
  logic llr_sync2   = 1'b1;
  bit   core_armed  = 0;
  bit   llr_armed   = 0;
  int   violations  = 0;

  logic        op_stalled   = 1'b0;
  logic [63:0] op_held      = '0;
  logic        hd_stalled   = 1'b0;
  logic [33:0] hd_held      = '0;
  logic        llr_stalled  = 1'b0;
  logic [48:0] llr_held     = '0;

  function automatic void violation(input string message);
    violations++;
    report_error(message);
  endfunction

  // Core clock domain
  always @(posedge clk) begin
    bit in_reset;
    in_reset = !core_sync2;
    if (in_reset)
      core_armed = 1;

    if (core_armed && in_reset) begin
      if (op_ready !== 1'b0)
        violation("op_ready is not low while the core is in reset");
      if (hd_tvalid !== 1'b0)
        violation("hd_tvalid is not low while the core is in reset");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        violation("bist_done or bist_fail is not low while the core is in reset");
    end

    if (core_armed && !in_reset && hd_stalled) begin
      if (hd_tvalid !== 1'b1)
        violation("hd_tvalid fell before the beat was accepted");
      else if ({hd_tuser, hd_tlast, hd_tdata} !== hd_held)
        violation($sformatf("hd beat changed while stalled: %09h to %09h", hd_held,
                            {hd_tuser, hd_tlast, hd_tdata}));
    end
    if (op_stalled && (op_valid !== 1'b1 || op_data !== op_held))
      violation("operation word withdrawn or changed before it was accepted");

    hd_stalled = core_armed && !in_reset && hd_tvalid && !hd_tready;
    hd_held    = {hd_tuser, hd_tlast, hd_tdata};
    op_stalled = op_valid && !op_ready;
    op_held    = op_data;

    core_sync2 = core_sync1;
    core_sync1 = rst_n;
  end

  // LLR clock domain
  always @(posedge llr_clk) begin
    bit in_reset;
    in_reset = !llr_sync2;
    if (in_reset)
      llr_armed = 1;

    if (llr_armed && in_reset && llr_tready !== 1'b0)
      violation("llr_tready is not low while the LLR side is in reset");
    if (llr_stalled && (llr_tvalid !== 1'b1 || {llr_tlast, llr_tdata} !== llr_held))
      violation("LLR beat withdrawn or changed before it was accepted");

    llr_stalled = llr_tvalid && !llr_tready;
    llr_held    = {llr_tlast, llr_tdata};

    llr_sync2 = llr_sync1;
    llr_sync1 = rst_n && llr_rst_n;
  end

endmodule
