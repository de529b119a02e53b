// ============================================================================
// dwe_tb_pkg.sv: shared testbench functions
// ============================================================================

package dwe_tb_pkg;

  // xorshift32, so that every stream repeats for a given seed on any simulator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic string stamp(input longint cycle, input string unit, input string message);
    return $sformatf("cycle %0d: %s: %s", cycle, unit, message);
  endfunction

endpackage
