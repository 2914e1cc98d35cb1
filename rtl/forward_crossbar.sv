// ---------------------------------------------------------------------------
// forward_crossbar.sv : port and fill requests onto the frame banks
// ---------------------------------------------------------------------------
module forward_crossbar
  import pge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Lookup registers
  input  logic [NUM_PORTS-1:0]                 port_execute,
  input  logic [NUM_PORTS-1:0]                 port_write,
  input  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  port_bank,
  input  logic [NUM_PORTS-1:0][ROW_BITS-1:0]   port_row,
  input  logic [NUM_PORTS-1:0][DATA_BITS-1:0]  port_wdata,

  // Fill and victim read path from the miss handler
  input  logic                                 fill_valid,
  input  logic                                 fill_write,
  input  logic [FRAME_BITS-1:0]                fill_frame,
  input  logic [BEAT_BITS-1:0]                 fill_beat,
  input  logic [LINK_BITS-1:0]                 fill_data,

  // Victim reads, for the writeback select
  output logic                                 victim_read,
  output logic [PAIR_BITS-1:0]                 victim_pair,

  // Bank requests
  output logic [NUM_BANKS-1:0]                 bank_enable,
  output logic [NUM_BANKS-1:0]                 bank_write,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   bank_row,
  output logic [NUM_BANKS-1:0][DATA_BITS-1:0]  bank_wdata
);

  logic                   fill_valid_q;
  logic                   fill_write_q;
  logic [FRAME_BITS-1:0]  fill_frame_q;
  logic [BEAT_BITS-1:0]   fill_beat_q;
  logic [LINK_BITS-1:0]   fill_data_q;
  logic                   fill_data_clk;
  logic [PAIR_BITS-1:0]   fill_pair;
  logic [ROW_BITS-1:0]    fill_row;
  logic [NUM_BANKS-1:0]   fill_select;

  // =========================================================================
  // Fill register in the centre column
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
      fill_write_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_write_q <= fill_valid && fill_write;
    end
  end

  always_ff @(posedge clk) begin
    fill_frame_q <= fill_frame;
    fill_beat_q  <= fill_beat;
  end

  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid && fill_write),
    .scan_en   (scan_en),
    .gated_clk (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data_q <= fill_data;
  end

  // Beat k holds words 2k and 2k+1, so it covers one bank pair
  assign fill_pair   = fill_beat_q[PAIR_BITS-1:0];
  assign fill_row    = {fill_frame_q, fill_beat_q[BEAT_BITS-1:PAIR_BITS]};
  assign victim_read = fill_valid_q && !fill_write_q;
  assign victim_pair = fill_pair;

  // =========================================================================
  // Per-bank select in the pin channel
  // =========================================================================

  // Executing ports never share a bank and fills run only while the hit
  // pipeline is empty, so the select is a plain AND-OR.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_select[bank] = fill_valid_q && fill_pair == PAIR_BITS'(bank >> 1);
      bank_enable[bank] = fill_select[bank];
      bank_write[bank]  = fill_select[bank] && fill_write_q;
      bank_row[bank]    = fill_select[bank] ? fill_row : '0;
      bank_wdata[bank]  = fill_select[bank] ? fill_data_q[(bank % 2) * DATA_BITS +: DATA_BITS] : '0;

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (port_execute[port] && port_bank[port] == BANK_BITS'(bank)) begin
          bank_enable[bank] = 1'b1;
          bank_write[bank]  = bank_write[bank] | port_write[port];
          bank_row[bank]    = bank_row[bank] | port_row[port];
          bank_wdata[bank]  = bank_wdata[bank] | port_wdata[port];
        end
      end
    end
  end

endmodule
