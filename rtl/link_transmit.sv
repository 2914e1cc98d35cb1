// ---------------------------------------------------------------------------
// link_transmit.sv : outbound board link packets
// ---------------------------------------------------------------------------
module link_transmit
  import pge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Board link
  output logic                 link_out_valid,
  output logic [LINK_BITS-1:0] link_out_data,
  input  logic                 link_out_ready,

  // Header from the miss handler
  input  logic                 header_valid,
  input  logic                 header_data_follows,
  input  logic [LINK_BITS-1:0] header,
  output logic                 header_taken,

  // Victim data beats from the writeback register
  input  logic                 stream_start,
  input  logic                 beat_valid,
  input  logic [LINK_BITS-1:0] beat_data,
  output logic                 credit_release,
  output logic [BEAT_BITS:0]   beats_sent
);

  localparam int BUFFER_BEATS = 8;
  localparam int POINTER_BITS = 3;

  logic [BUFFER_BEATS-1:0][LINK_BITS-1:0] buffer;
  logic [BUFFER_BEATS-1:0]                buffer_clk;
  logic [POINTER_BITS-1:0]                write_pointer;
  logic [POINTER_BITS-1:0]                read_pointer;
  logic [POINTER_BITS:0]                  buffer_count;
  logic                                   output_free;
  logic                                   data_phase;
  logic                                   header_next;
  logic                                   load_header;
  logic                                   load_beat;
  logic                                   load;
  logic                                   output_clk;

  // =========================================================================
  // Victim beat buffer
  // =========================================================================

  // The miss handler issues a victim read only against a free entry, so a
  // beat is always taken here, whatever the board's ready does.
  for (genvar entry = 0; entry < BUFFER_BEATS; entry++) begin : entries

    logic [LINK_BITS-1:0] data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[entry])
    );

    always_ff @(posedge buffer_clk[entry]) begin
      data <= beat_data;
    end

    assign buffer[entry] = data;

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_beat) begin
        read_pointer <= read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + (POINTER_BITS + 1)'(beat_valid) - (POINTER_BITS + 1)'(load_beat);
    end
  end

  // =========================================================================
  // Output register at the west edge
  // =========================================================================

  // link_out_ready enables the output register directly. With a registered
  // ready the register could not move on at the edge of a transfer, and one
  // beat a cycle would send beats twice.
  // Only the load enable waits for the pin. The data select does not.
  assign output_free = !link_out_valid || link_out_ready;
  assign header_next = header_valid && !header_taken && !data_phase;
  assign load_header = header_next && output_free;
  assign load_beat   = data_phase && buffer_count != '0 && output_free;
  assign load        = load_header || load_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_out_valid <= 1'b0;
    end else if (load) begin
      link_out_valid <= 1'b1;
    end else if (link_out_ready) begin
      link_out_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    link_out_data <= header_next ? header : buffer[read_pointer];
  end

  // =========================================================================
  // Packet order
  // =========================================================================

  // The header goes ahead of the data beats that the buffer already holds
  always_ff @(posedge clk) begin
    if (reset) begin
      header_taken   <= 1'b0;
      credit_release <= 1'b0;
      data_phase     <= 1'b0;
      beats_sent     <= '0;
    end else begin
      header_taken   <= load_header;
      credit_release <= load_beat;
      if (stream_start) begin
        data_phase <= 1'b0;
        beats_sent <= '0;
      end else if (load_header) begin
        data_phase <= header_data_follows;
      end else if (load_beat) begin
        beats_sent <= beats_sent + 1'b1;
        if (beats_sent[BEAT_BITS-1:0] == '1) begin
          data_phase <= 1'b0;
        end
      end
    end
  end

endmodule
