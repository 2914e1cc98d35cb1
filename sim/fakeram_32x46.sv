// ---------------------------------------------------------------------------
// fakeram_32x46.sv : behavioural model of the tag macro
// ---------------------------------------------------------------------------
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [0:31];

  // Write replaces the word, and the read port returns the old contents.
  // An idle cycle leaves the read port unknown, as the kit's view does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
