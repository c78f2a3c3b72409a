// ============================================================================
// tdec_tb_fault_pkg.sv
// Control of the forced macro read-data faults
// ============================================================================
`timescale 1ns / 1ps

package tdec_tb_fault_pkg;

  // Wrapper instance names, in the order of the BIST result bits
  localparam int MACROS = 13;

  localparam string MACRO_NAMES[MACROS] = '{
    "E0", "E1", "E2", "O0", "O1", "O2", "P", "W0", "W1", "W2", "W3", "B0", "B1"
  };

  // Macro under fault (empty for none) and the level its read bit 0 sticks at
  string target      = "";
  logic  stuck_value = 1'b0;

  // Fault hooks bound into macro instances, each counts itself in
  int    hooks       = 0;

  // The macro instances keep their names through synthesis, as core.W2.memory
  // in the RTL hierarchy and as one escaped name in a flat netlist, so the
  // wrapper name is looked for between dots in the bound instance's path.
  function automatic bit selects(input string path);
    string part;
    if (target == "")
      return 0;
    part = {".", target, "."};
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

endpackage
