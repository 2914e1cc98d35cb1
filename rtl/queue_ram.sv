// ---------------------------------------------------------------------------
// queue_ram.sv : 64x64 two-port queue macro wrapper
// ---------------------------------------------------------------------------
module queue_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] wdata,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Each port of the macro is clocked only in the cycles in which it is
  // enabled, and in scan shift. The macro's own enables stay connected.
  macro_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  macro_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
