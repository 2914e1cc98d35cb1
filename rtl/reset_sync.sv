// ---------------------------------------------------------------------------
// reset_sync.sv : two-flop reset synchronizer with test bypass
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_n;
  logic second_n;

  // Both edges of rst_n pass through the two flops, so the logic enters and
  // leaves reset on a clock edge. The flops have inverting outputs.
  DFFHQNx1_ASAP7_75t_L u_first (
    .QN  (first_n),
    .D   (rst_n),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .QN  (second_n),
    .D   (first_n),
    .CLK (clk)
  );

  // Scan controls reset directly
  assign reset = test_mode ? !rst_n : !second_n;

endmodule
