// ---------------------------------------------------------------------------
// port_input.sv : emulation port capture register
// ---------------------------------------------------------------------------
module port_input
  import pge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 step,
  input  logic                 emu_valid,
  input  logic                 emu_write,
  input  logic [35:0]          emu_addr,
  input  logic [63:0]          emu_wdata,
  input  logic [SLOT_BITS-1:0] capture_slot,
  input  logic                 replay_load,
  input  request_t             replay_request,
  output logic                 request_valid,
  output logic                 request_replay,
  output request_t             request
);

  // Request flags
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid  <= 1'b0;
      request_replay <= 1'b0;
    end else begin
      request_valid  <= (step && emu_valid) || replay_load;
      request_replay <= replay_load;
    end
  end

  // Capture at emulation edges. A replay loads only while emulation is stopped.
  always_ff @(posedge clk) begin
    if (step) begin
      request.write        <= emu_write;
      request.slot         <= capture_slot;
      request.word_address <= emu_addr[35:3];
      request.wdata        <= emu_wdata;
    end else if (replay_load) begin
      request <= replay_request;
    end
  end

endmodule
