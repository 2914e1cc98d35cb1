// ---------------------------------------------------------------------------
// port_output.sv : return slots and emulation-edge read data
// ---------------------------------------------------------------------------
module port_output
  import pge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 step,

  // Return slot write
  input  logic                 return_valid,
  input  logic [SLOT_BITS-1:0] return_slot,
  input  logic [DATA_BITS-1:0] return_data,

  // Slot of a capture at the coming emulation edge
  output logic [SLOT_BITS-1:0] capture_slot,

  // Read data output register
  output logic [DATA_BITS-1:0] rdata
);

  logic [SLOT_BITS-1:0]                edge_count;
  logic [SLOT_BITS-1:0]                release_slot;
  logic [NUM_SLOTS-1:0]                slot_full;
  logic [NUM_SLOTS-1:0]                slot_clk;
  logic [NUM_SLOTS-1:0][DATA_BITS-1:0] slot_data;

  // =========================================================================
  // Emulation edge count
  // =========================================================================

  // edge_count numbers the last emulation edge. The coming edge captures into
  // slot edge_count + 1 and releases the capture of seven edges before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count <= '0;
    end else if (step) begin
      edge_count <= edge_count + 1'b1;
    end
  end

  assign capture_slot = edge_count + SLOT_BITS'(1);
  assign release_slot = edge_count + SLOT_BITS'(2);

  // =========================================================================
  // Return slots
  // =========================================================================

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : slots

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (return_valid && return_slot == SLOT_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [DATA_BITS-1:0] data;

    always_ff @(posedge slot_clk[slot]) begin
      data <= return_data;
    end

    assign slot_data[slot] = data;

  end

  // A slot holds read data from its write to its release, and reads 0 otherwise
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (return_valid && return_slot == SLOT_BITS'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (step && release_slot == SLOT_BITS'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  // =========================================================================
  // Read data register
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rdata <= '0;
    end else if (step) begin
      rdata <= slot_full[release_slot] ? slot_data[release_slot] : '0;
    end
  end

endmodule
