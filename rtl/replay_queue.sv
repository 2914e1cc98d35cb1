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
  logic [STAGING_ROWS-1:0][NUM_PORTS-1:0]  row_first;
  logic [STAGING_ROWS-1:0]                 last_port;
  logic [STAGING_ROWS-1:0]                 write_row;
  logic [STAGING_ROWS-1:0]                 read_row;
  request_t                                read_request;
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
  // Staging rows
  // =========================================================================

  // A row holds one capture cycle, with a column for each port. A stall
  // stops captures within seven cycles of the first queued request, so seven
  // rows hold the worst case of 28 entries without a drain.
  assign stage_any = |stage_queue;

  for (genvar row = 0; row < STAGING_ROWS; row++) begin : rows

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (stage_any && write_row[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    request_t [NUM_PORTS-1:0] requests;

    always_ff @(posedge row_clk[row]) begin
      requests <= stage_request;
    end

    assign row_request[row] = requests;

  end

  // Oldest row, lowest port first. The row pointers are one-hot, and the
  // lowest queued port of every row is found ahead of the row select.
  always_comb begin
    for (int row = 0; row < STAGING_ROWS; row++) begin
      row_first[row] = row_mask[row] & (~row_mask[row] + 1'b1);
    end
  end

  always_comb begin
    drain        = 1'b0;
    drain_port   = '0;
    read_request = '0;
    for (int row = 0; row < STAGING_ROWS; row++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (read_row[row] && row_first[row][port]) begin
          drain        = 1'b1;
          drain_port   = drain_port | 2'(port);
          read_request = read_request | row_request[row][port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_mask  <= '0;
      write_row <= STAGING_ROWS'(1);
      read_row  <= STAGING_ROWS'(1);
    end else begin
      for (int row = 0; row < STAGING_ROWS; row++) begin
        if (read_row[row] && row_mask[row] != '0) begin
          row_mask[row] <= row_mask[row] & ~row_first[row];
        end else if (stage_any && write_row[row]) begin
          row_mask[row] <= stage_queue;
        end
      end
      if (stage_any) begin
        write_row <= {write_row[STAGING_ROWS-2:0], write_row[STAGING_ROWS-1]};
      end
      if (|(read_row & last_port)) begin
        read_row <= {read_row[STAGING_ROWS-2:0], read_row[STAGING_ROWS-1]};
      end
    end
  end

  // A row moves on when its last queued port drains
  always_comb begin
    for (int row = 0; row < STAGING_ROWS; row++) begin
      last_port[row] = row_mask[row] != '0 && row_mask[row] == row_first[row];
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
    write_entry.request <= read_request;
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
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .wdata         (write_entry[DATA_BITS-1:0]),
    .read_enable   (read_head),
    .read_address  (read_pointer),
    .rdata         (low_rdata)
  );

  queue_ram u_ram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .wdata         (high_wdata),
    .read_enable   (read_head),
    .read_address  (read_pointer),
    .rdata         (high_rdata)
  );

  assign head = {high_rdata[HIGH_BITS-1:0], low_rdata};

endmodule
