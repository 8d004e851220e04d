// Leader-set function shared by the slice policy units and the top's receiver selection.
package l2_leader_pkg;

  /* verilator lint_off UNUSEDSIGNAL */

  // Slice whose leader set this is
  function automatic logic [2:0] leader_slice(input logic [7:0] set);
    return set[2:0] ^ set[5:3];
  endfunction

  // 0 for a spill-leader set, 1 for a receive-leader set
  function automatic logic leader_receives(input logic [7:0] set);
    return set[7] ^ set[3];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
