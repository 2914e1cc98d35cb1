// ---------------------------------------------------------------------------
// macro_clock_gate.sv : integrated clock gate of a macro clock pin
// ---------------------------------------------------------------------------
// A macro clock pin with its wire is about 27 fF, against the 60 ps clock
// slew limit, and the gate's net has that pin as its only sink, so the
// tree builder has nothing to buffer on it. The gate is therefore a strong
// one: the clock tree stage hangs it high enough in the tree that the pin,
// after the gate's delay, stays ahead of the macro's registers
// (specification, clock gating of the macros).
module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
