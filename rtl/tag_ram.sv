// ---------------------------------------------------------------------------
// tag_ram.sv : 32x46 tag macro wrapper
// ---------------------------------------------------------------------------
module tag_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic macro_clk;

  // The macro is clocked only in the cycles in which it is enabled, and in
  // scan shift. Its own enable stays connected.
  macro_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_32x46 u_macro (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
