// ---------------------------------------------------------------------------
// stall_control.sv : stall output and step_enable input registers
// ---------------------------------------------------------------------------
module stall_control
  import pge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 step_enable,
  input  logic [NUM_PORTS-1:0] port_queue,
  input  logic                 hold,
  output logic                 step,
  output logic                 stall
);

  logic step_q;
  logic stall_q;

  // Both registers sit at the west edge beside their pins

  // step_enable is sampled in reset too, since the edge before the release
  // marks whether the first edge out of reset captures. Its loads are reset.
  always_ff @(posedge clk) begin
    step_q <= step_enable;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b1;
    end else begin
      stall_q <= (|port_queue) || hold;
    end
  end

  assign step  = step_q;
  assign stall = stall_q;

endmodule
