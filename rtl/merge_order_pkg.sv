// Candidate order shared by the merge stages
// Entry {et[11:0], iso, eta[3:0], phi[6:0]}. Higher ET ranks first, then lower phi, then lower eta.
package merge_order_pkg;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic ranks_before(input logic [23:0] a, input logic [23:0] b);
    return {a[23:12], ~a[6:0], ~a[10:7]} > {b[23:12], ~b[6:0], ~b[10:7]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [191:0] exchange(input logic [191:0] list, input int upper, input int lower);
    logic [23:0] first;
    logic [23:0] second;
    first    = list[24*upper +: 24];
    second   = list[24*lower +: 24];
    exchange = list;
    if (ranks_before(second, first)) begin
      exchange[24*upper +: 24] = second;
      exchange[24*lower +: 24] = first;
    end
  endfunction

endpackage
