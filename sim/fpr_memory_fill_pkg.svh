`ifndef FPR_MEMORY_FILL_PKG_SVH
`define FPR_MEMORY_FILL_PKG_SVH

// Every macro model loads its whole array when a bench raises requests, with random words or with all ones, so that
// a reset can start from an arbitrary memory state. The bench sets all_ones before it raises requests.
package fpr_memory_fill_pkg;
  int unsigned requests = 0;
  bit all_ones = 1'b0;
endpackage

`endif
