// ============================================================================
// tdec_tb_macro_fault.sv
// Stuck read-data bit forced at one SRAM macro
// ============================================================================
`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// One module per macro type
// ----------------------------------------------------------------------------

// A force names the macro's own port, which only an upward reference by
// module name reaches from a bound instance.
module tdec_tb_fault_2p_1024x32;
  string path;
  initial begin
    path = $sformatf("%m");
    tdec_tb_fault_pkg::hooks++;
  end
  always @(tdec_tb_fault_pkg::target)
    if (tdec_tb_fault_pkg::selects(path))
      force RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[0] = tdec_tb_fault_pkg::stuck_value;
    else
      release RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[0];
endmodule

module tdec_tb_fault_1p_1024x64;
  string path;
  initial begin
    path = $sformatf("%m");
    tdec_tb_fault_pkg::hooks++;
  end
  always @(tdec_tb_fault_pkg::target)
    if (tdec_tb_fault_pkg::selects(path))
      force RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[0] = tdec_tb_fault_pkg::stuck_value;
    else
      release RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[0];
endmodule

module tdec_tb_fault_1p_64x64;
  string path;
  initial begin
    path = $sformatf("%m");
    tdec_tb_fault_pkg::hooks++;
  end
  always @(tdec_tb_fault_pkg::target)
    if (tdec_tb_fault_pkg::selects(path))
      force RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[0] = tdec_tb_fault_pkg::stuck_value;
    else
      release RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[0];
endmodule

module tdec_tb_fault_1p_256x48;
  string path;
  initial begin
    path = $sformatf("%m");
    tdec_tb_fault_pkg::hooks++;
  end
  always @(tdec_tb_fault_pkg::target)
    if (tdec_tb_fault_pkg::selects(path))
      force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[0] = tdec_tb_fault_pkg::stuck_value;
    else
      release RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[0];
endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist tdec_tb_fault_2p_1024x32 fault ();
bind RM_IHPSG13_1P_1024x64_c2_bm_bist tdec_tb_fault_1p_1024x64 fault ();
bind RM_IHPSG13_1P_64x64_c2_bm_bist   tdec_tb_fault_1p_64x64   fault ();
bind RM_IHPSG13_1P_256x48_c2_bm_bist  tdec_tb_fault_1p_256x48  fault ();
