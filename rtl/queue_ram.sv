// ---------------------------------------------------------------------------
// queue_ram.sv : 64x64 two-port queue macro wrapper
// ---------------------------------------------------------------------------
module queue_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] wdata,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
