// ---------------------------------------------------------------------------
// frame_bank.sv : frame bank macro with input and read registers
// ---------------------------------------------------------------------------
module frame_bank
  import pge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  row,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata
);

  logic                 enable_q;
  logic                 write_q;
  logic [ROW_BITS-1:0]  row_q;
  logic [DATA_BITS-1:0] wdata_q;
  logic                 input_clk;
  logic                 read_q;
  logic                 read_clk;
  logic [DATA_BITS-1:0] ram_rdata;

  // Bank input register
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= enable && write;
      read_q   <= enable_q;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    row_q   <= row;
    wdata_q <= wdata;
  end

  // Macro
  frame_bank_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable_q),
    .write   (write_q),
    .address (row_q),
    .wdata   (wdata_q),
    .rdata   (ram_rdata)
  );

  // Bank read register. It loads only in the cycle after the macro was
  // enabled (read_q); the return select and the writeback select ignore it
  // after an idle cycle of the macro, so its value there is free.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata;
  end

endmodule
