// ============================================================================
// tb_trellis_pkg.sv
// Integer reference trellis for the unit testbenches
// ============================================================================

package tb_trellis_pkg;

  localparam int W      = tdec_pkg::STATE_METRIC_WIDTH;
  localparam int A      = W - 3;
  localparam int P      = W - 4;
  localparam int D      = 3 * (1 << (W - 5));
  localparam int MODULO = 1 << W;

  function automatic int feedback(input int state, input int data);
    return data ^ ((state >> 1) & 1) ^ (state & 1);
  endfunction

  function automatic int parity(input int state, input int data);
    return feedback(state, data) ^ ((state >> 2) & 1) ^ (state & 1);
  endfunction

  function automatic int next(input int state, input int data);
    return 4 * feedback(state, data) + (state >> 1);
  endfunction

  function automatic int saturate(input int value, input int bits);
    int upper;
    int lower;
    upper = (1 << (bits - 1)) - 1;
    lower = -(1 << (bits - 1));
    if (value > upper) return upper;
    if (value < lower) return lower;
    return value;
  endfunction

  // Two's complement value of the low bits
  function automatic int signed_bits(input int value, input int bits);
    int masked;
    masked = value & ((1 << bits) - 1);
    if (masked >= (1 << (bits - 1))) return masked - (1 << bits);
    return masked;
  endfunction

  // Branch {s, u0, u1}: end state and gamma index {u0, z0, u1, z1}
  function automatic int branch_end(input int state, input int u0, input int u1);
    return next(next(state, u0), u1);
  endfunction

  function automatic int branch_index(input int state, input int u0, input int u1);
    int middle;
    middle = next(state, u0);
    return 8 * u0 + 4 * parity(state, u0) + 2 * u1 + parity(middle, u1);
  endfunction

  function automatic int branch_gamma(input int index, input int sysapr0, input int parity0, input int sysapr1, input int parity1);
    int sum;
    sum = 0;
    if (((index >> 3) & 1) == 0) sum += sysapr0;
    if (((index >> 2) & 1) == 0) sum += parity0;
    if (((index >> 1) & 1) == 0) sum += sysapr1;
    if ((index & 1) == 0) sum += parity1;
    return sum;
  endfunction

endpackage
