// ---------------------------------------------------------------------------
// pge_bench_size.sv : bank count that the testbench is built for
// ---------------------------------------------------------------------------
package pge_bench_size;

  // A copy built for another bank count rewrites the line below as it
  // stands, so its form is kept.
  localparam int BANKS = 16;

endpackage
