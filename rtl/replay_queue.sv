// ---------------------------------------------------------------------------
// replay_queue.sv : write staging and the 64-entry replay queue
// ---------------------------------------------------------------------------
module replay_queue
  import pge_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Queued requests from the lookup registers
  input  logic [NUM_PORTS-1:0]    stage_queue,
  input  request_t [NUM_PORTS-1:0] stage_request,

  // Replay
  input  logic                    read_head,
  input  logic                    pop,
  output queue_entry_t            head,
  output logic                    staging_idle,
  output logic                    queue_empty
);

  localparam int HIGH_BITS = ENTRY_BITS - DATA_BITS;

  logic [STAGING_ROWS-1:0][NUM_PORTS-1:0]  row_mask;
  request_t [STAGING_ROWS-1:0][NUM_PORTS-1:0] row_request;
  logic [STAGING_ROWS-1:0]                 row_clk;
  logic [ROW_POINTER_BITS-1:0]             write_row;
  logic [ROW_POINTER_BITS-1:0]             read_row;
  logic [NUM_PORTS-1:0]                    read_mask;
  request_t [NUM_PORTS-1:0]                read_request;
  logic [NUM_PORTS-1:0]                    drain_bit;
  logic [1:0]                              drain_port;
  logic                                    stage_any;
  logic                                    drain;
  logic                                    write_valid;
  queue_entry_t                            write_entry;
  logic                                    write_clk;
  logic [QUEUE_POINTER_BITS-1:0]           write_pointer;
  logic [QUEUE_POINTER_BITS-1:0]           read_pointer;
  logic [DATA_BITS-1:0]                    high_wdata;
  logic [DATA_BITS-1:0]                    high_rdata;
  logic [DATA_BITS-1:0]                    low_rdata;

  // =========================================================================
  // Staging rows: one row per capture cycle, one column per port
  // =========================================================================

  // A stall stops captures within seven cycles of the first queued request,
  // so seven rows hold the worst case of 28 entries without a drain.
  assign stage_any = |stage_queue;

  for (genvar row = 0; row < STAGING_ROWS; row++) begin : rows

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (stage_any && write_row == ROW_POINTER_BITS'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    request_t [NUM_PORTS-1:0] requests;

    always_ff @(posedge row_clk[row]) begin
      requests <= stage_request;
    end

    assign row_request[row] = requests;

  end

  // Oldest row, lowest port first
  always_comb begin
    read_mask    = '0;
    read_request = '0;
    for (int row = 0; row < STAGING_ROWS; row++) begin
      if (read_row == ROW_POINTER_BITS'(row)) begin
        read_mask    = row_mask[row];
        read_request = row_request[row];
      end
    end
  end

  assign drain = |read_mask;

  always_comb begin
    drain_bit  = '0;
    drain_port = '0;
    for (int port = NUM_PORTS - 1; port >= 0; port--) begin
      if (read_mask[port]) begin
        drain_bit  = NUM_PORTS'(1) << port;
        drain_port = 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_mask  <= '0;
      write_row <= '0;
      read_row  <= '0;
    end else begin
      for (int row = 0; row < STAGING_ROWS; row++) begin
        if (drain && read_row == ROW_POINTER_BITS'(row)) begin
          row_mask[row] <= read_mask & ~drain_bit;
        end else if (stage_any && write_row == ROW_POINTER_BITS'(row)) begin
          row_mask[row] <= stage_queue;
        end
      end
      if (stage_any) begin
        write_row <= (write_row == ROW_POINTER_BITS'(STAGING_ROWS - 1)) ? '0 : write_row + 1'b1;
      end
      if (drain && read_mask == drain_bit) begin
        read_row <= (read_row == ROW_POINTER_BITS'(STAGING_ROWS - 1)) ? '0 : read_row + 1'b1;
      end
    end
  end

  // =========================================================================
  // Queue write register
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= drain;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (drain),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry.port    <= drain_port;
    write_entry.request <= read_request[drain_port];
  end

  assign staging_idle = !drain && !write_valid;

  // =========================================================================
  // Queue macros, side by side as one 128-bit entry
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign queue_empty = read_pointer == write_pointer;
  assign high_wdata  = DATA_BITS'(write_entry[ENTRY_BITS-1:DATA_BITS]);

  queue_ram u_ram_low (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .wdata         (write_entry[DATA_BITS-1:0]),
    .read_enable   (read_head),
    .read_address  (read_pointer),
    .rdata         (low_rdata)
  );

  queue_ram u_ram_high (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .wdata         (high_wdata),
    .read_enable   (read_head),
    .read_address  (read_pointer),
    .rdata         (high_rdata)
  );

  assign head = {high_rdata[HIGH_BITS-1:0], low_rdata};

endmodule
