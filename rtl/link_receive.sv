// ---------------------------------------------------------------------------
// link_receive.sv : inbound board link packets
// ---------------------------------------------------------------------------
module link_receive
  import pge_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Board link
  input  logic                       link_in_valid,
  input  logic [LINK_BITS-1:0]       link_in_data,
  output logic                       link_in_ready,

  // Outstanding fetch
  input  logic                       fetch_outstanding,
  input  logic [BOARD_PAGE_BITS-1:0] fetch_page,
  output logic                       fill_accept,

  // Fill data beats
  output logic                       fill_valid,
  output logic [BEAT_BITS-1:0]       fill_beat,
  output logic [LINK_BITS-1:0]       fill_data,
  output logic                       fill_done,

  // CONFIG packets and dropped packets
  output logic                       config_valid,
  output logic [LINK_BITS-1:0]       config_data,
  output logic                       drop
);

  logic                 beat_valid;
  logic [LINK_BITS-1:0] beat_data;
  logic                 beat_clk;
  logic                 started;
  logic                 data_phase;
  logic                 accept;
  logic [BEAT_BITS-1:0] beat_count;
  logic [3:0]           opcode;
  logic                 header;
  logic                 fill_header;
  logic                 fill_match;

  // =========================================================================
  // Link input register at the west edge
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      link_in_ready <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      link_in_ready <= 1'b1;
      beat_valid    <= link_in_valid && link_in_ready;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (link_in_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= link_in_data;
  end

  // =========================================================================
  // Header decode
  // =========================================================================

  assign opcode      = beat_data[LINK_BITS-1 -: 4];
  assign header      = beat_valid && !data_phase;
  assign fill_header = header && opcode == OPCODE_FILL;
  assign fill_match  = fetch_outstanding && beat_data[39:0] == {fetch_page, 9'b0};

  // Until the board's SYNC arrives every packet is skipped without a count
  assign fill_accept  = fill_header && started && fill_match;
  assign config_valid = header && started && opcode == OPCODE_CONFIG;
  assign config_data  = beat_data;
  assign drop         = header && started && !(opcode == OPCODE_SYNC || opcode == OPCODE_CONFIG || (opcode == OPCODE_FILL && fill_match));

  // =========================================================================
  // Data beats of a FILL, written or skipped
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      started    <= 1'b0;
      data_phase <= 1'b0;
      accept     <= 1'b0;
      beat_count <= '0;
    end else begin
      if (header && opcode == OPCODE_SYNC) begin
        started <= 1'b1;
      end
      if (fill_header) begin
        data_phase <= 1'b1;
        accept     <= fill_accept;
        beat_count <= '0;
      end else if (beat_valid && data_phase) begin
        beat_count <= beat_count + 1'b1;
        if (beat_count == '1) begin
          data_phase <= 1'b0;
          accept     <= 1'b0;
        end
      end
    end
  end

  assign fill_valid = beat_valid && data_phase && accept;
  assign fill_beat  = beat_count;
  assign fill_data  = beat_data;
  assign fill_done  = fill_valid && beat_count == '1;

endmodule
