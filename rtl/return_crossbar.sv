// ---------------------------------------------------------------------------
// return_crossbar.sv : bank read data onto ports and writeback
// ---------------------------------------------------------------------------
module return_crossbar
  import pge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Bank read registers
  input  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  bank_rdata,

  // Reads leaving the lookup registers
  input  logic [NUM_PORTS-1:0]                 port_read,
  input  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  port_bank,
  input  logic [NUM_PORTS-1:0][SLOT_BITS-1:0]  port_slot,

  // Victim reads leaving the fill register
  input  logic                                 victim_read,
  input  logic [PAIR_BITS-1:0]                 victim_pair,

  // Return slot writes
  output logic [NUM_PORTS-1:0]                 return_valid,
  output logic [NUM_PORTS-1:0][SLOT_BITS-1:0]  return_slot,
  output logic [NUM_PORTS-1:0][DATA_BITS-1:0]  return_data,

  // Writeback register
  output logic                                 writeback_valid,
  output logic [LINK_BITS-1:0]                 writeback_data
);

  localparam int DELAY = 3;

  logic [DELAY-1:0][NUM_PORTS-1:0]                read_delay;
  logic [DELAY-1:0][NUM_PORTS-1:0][BANK_BITS-1:0] bank_delay;
  logic [DELAY-1:0][NUM_PORTS-1:0][SLOT_BITS-1:0] slot_delay;
  logic [DELAY-1:0]                               victim_delay;
  logic [DELAY-1:0][PAIR_BITS-1:0]                pair_delay;
  logic [LINK_BITS-1:0]                           writeback_select;
  logic                                           writeback_clk;

  // =========================================================================
  // Control delay to the bank read registers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay   <= '0;
      victim_delay <= '0;
    end else begin
      read_delay   <= {read_delay[DELAY-2:0], port_read};
      victim_delay <= {victim_delay[DELAY-2:0], victim_read};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[DELAY-2:0], port_bank};
    slot_delay <= {slot_delay[DELAY-2:0], port_slot};
    pair_delay <= {pair_delay[DELAY-2:0], victim_pair};
  end

  // =========================================================================
  // Port returns, one 16-to-1 AND-OR each
  // =========================================================================

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      return_valid[port] = read_delay[DELAY-1][port];
      return_slot[port]  = slot_delay[DELAY-1][port];
      return_data[port]  = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (read_delay[DELAY-1][port] && bank_delay[DELAY-1][port] == BANK_BITS'(bank)) begin
          return_data[port] = return_data[port] | bank_rdata[bank];
        end
      end
    end
  end

  // =========================================================================
  // Writeback, one bank pair a beat
  // =========================================================================

  always_comb begin
    writeback_select = '0;
    for (int pair = 0; pair < NUM_BANKS / 2; pair++) begin
      if (pair_delay[DELAY-1] == PAIR_BITS'(pair)) begin
        writeback_select = writeback_select | {bank_rdata[2 * pair + 1], bank_rdata[2 * pair]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= victim_delay[DELAY-1];
    end
  end

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (victim_delay[DELAY-1]),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data <= writeback_select;
  end

endmodule
