// ---------------------------------------------------------------------------
// pge.sv : user-memory paging engine, top level
// ---------------------------------------------------------------------------
module pge
  import pge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         emu0_valid,
  input  logic         emu0_write,
  input  logic [35:0]  emu0_addr,
  input  logic [63:0]  emu0_wdata,
  output logic [63:0]  emu0_rdata,

  input  logic         emu1_valid,
  input  logic         emu1_write,
  input  logic [35:0]  emu1_addr,
  input  logic [63:0]  emu1_wdata,
  output logic [63:0]  emu1_rdata,

  input  logic         emu2_valid,
  input  logic         emu2_write,
  input  logic [35:0]  emu2_addr,
  input  logic [63:0]  emu2_wdata,
  output logic [63:0]  emu2_rdata,

  input  logic         emu3_valid,
  input  logic         emu3_write,
  input  logic [35:0]  emu3_addr,
  input  logic [63:0]  emu3_wdata,
  output logic [63:0]  emu3_rdata,

  input  logic         link_in_valid,
  input  logic [127:0] link_in_data,
  output logic         link_in_ready,

  output logic         link_out_valid,
  output logic [127:0] link_out_data,
  input  logic         link_out_ready,

  output logic         stall,
  input  logic         step_enable,

  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  // =========================================================================
  // Signals
  // =========================================================================

  logic                                 reset;
  logic                                 step;

  // Emulation ports
  logic [NUM_PORTS-1:0]                 emu_valid;
  logic [NUM_PORTS-1:0]                 emu_write;
  logic [NUM_PORTS-1:0][35:0]           emu_addr;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0]  emu_wdata;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0]  emu_rdata;

  // Port input registers
  logic [NUM_PORTS-1:0]                 request_valid;
  logic [NUM_PORTS-1:0]                 request_replay;
  request_t [NUM_PORTS-1:0]             request;
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  request_bank;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0]  capture_slot;

  // Lookups
  logic [NUM_PORTS-1:0][SET_BITS-1:0]   lookup_set;
  logic [NUM_PORTS-1:0][1:0]            lookup_valid;
  logic [NUM_PORTS:0]                   queue_chain;
  logic [NUM_PORTS-1:0][TAG_ROW_BITS-1:0] tag_row;
  logic [NUM_PORTS-1:0]                 port_tag_read;

  // Lookup registers
  logic [NUM_PORTS-1:0]                 port_execute;
  logic [NUM_PORTS-1:0]                 port_queue;
  logic [NUM_PORTS-1:0]                 port_replay_hit;
  logic [NUM_PORTS-1:0]                 port_disabled;
  logic [NUM_PORTS-1:0]                 port_way;
  request_t [NUM_PORTS-1:0]             decided;
  logic [NUM_PORTS-1:0]                 port_write;
  logic [NUM_PORTS-1:0]                 port_read;
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  port_bank;
  logic [NUM_PORTS-1:0][ROW_BITS-1:0]   port_row;
  logic [NUM_PORTS-1:0][FRAME_BITS-1:0] port_frame;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0]  port_wdata;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0]  port_slot;

  // Banks
  logic [NUM_BANKS-1:0]                 bank_enable;
  logic [NUM_BANKS-1:0]                 bank_write;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   bank_row;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  bank_wdata;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  bank_rdata;

  // Returns
  logic [NUM_PORTS-1:0]                 return_valid;
  logic [NUM_PORTS-1:0][SLOT_BITS-1:0]  return_slot;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0]  return_data;
  logic                                 victim_read;
  logic [PAIR_BITS-1:0]                 victim_pair;
  logic                                 writeback_valid;
  logic [LINK_BITS-1:0]                 writeback_data;

  // Replay queue
  queue_entry_t                         head;
  logic                                 queue_empty;
  logic                                 staging_idle;
  logic                                 read_head;
  logic                                 pop;
  logic [NUM_PORTS-1:0]                 replay_load;

  // Miss handler
  logic                                 busy;
  logic                                 hold;
  logic                                 tag_read;
  logic                                 tag_write;
  logic [SET_BITS-1:0]                  tag_set;
  logic [TAG_ROW_BITS-1:0]              tag_wdata;
  logic [SET_BITS-1:0]                  handler_set;
  logic [1:0]                           handler_valid;
  logic [1:0]                           handler_dirty;
  logic                                 handler_lru;
  logic [FRAME_BITS-1:0]                handler_frame;
  logic                                 fill_update;
  logic                                 clear_dirty;
  logic                                 clear_all;
  logic                                 fill_valid;
  logic                                 fill_write;
  logic [FRAME_BITS-1:0]                fill_frame;
  logic [BEAT_BITS-1:0]                 fill_beat;

  // Configuration
  logic                                 enabled;
  logic [PAGE_BITS-1:0]                 window_size;
  logic [BOARD_PAGE_BITS-1:0]           window_base;
  logic                                 pending;
  logic [ACTION_BITS-1:0]               action;
  logic [63:0]                          status;
  logic                                 take;
  logic                                 finish;
  logic                                 ack_taken;
  logic                                 out_of_window;

  // Link
  logic                                 fetch_outstanding;
  logic [BOARD_PAGE_BITS-1:0]           fetch_page;
  logic                                 fill_accept;
  logic                                 receive_valid;
  logic [BEAT_BITS-1:0]                 receive_beat;
  logic [LINK_BITS-1:0]                 receive_data;
  logic                                 receive_done;
  logic                                 config_valid;
  logic [LINK_BITS-1:0]                 config_data;
  logic                                 drop;
  logic                                 header_valid;
  logic                                 header_data_follows;
  logic [LINK_BITS-1:0]                 header;
  logic                                 header_taken;
  logic                                 stream_start;
  logic                                 credit_release;
  logic [BEAT_BITS:0]                   beats_sent;

  // =========================================================================
  // Reset, stall and step
  // =========================================================================

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  stall_control u_stall_control (
    .clk         (clk),
    .reset       (reset),
    .step_enable (step_enable),
    .port_queue  (port_queue),
    .hold        (hold),
    .step        (step),
    .stall       (stall)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // =========================================================================
  // Emulation ports
  // =========================================================================

  assign emu_valid = {emu3_valid, emu2_valid, emu1_valid, emu0_valid};
  assign emu_write = {emu3_write, emu2_write, emu1_write, emu0_write};
  assign emu_addr  = {emu3_addr, emu2_addr, emu1_addr, emu0_addr};
  assign emu_wdata = {emu3_wdata, emu2_wdata, emu1_wdata, emu0_wdata};

  assign emu0_rdata = emu_rdata[0];
  assign emu1_rdata = emu_rdata[1];
  assign emu2_rdata = emu_rdata[2];
  assign emu3_rdata = emu_rdata[3];

  // Request order runs from port 0 to port 3 behind earlier queued requests
  assign queue_chain[0] = busy || (|port_queue);

  // The miss handler reads tags through port 0
  assign port_tag_read = NUM_PORTS'(tag_read);

  for (genvar n = 0; n < NUM_PORTS; n++) begin : port

    assign request_bank[n] = request[n].word_address[BANK_BITS-1:0];

    port_input u_port_input (
      .clk            (clk),
      .reset          (reset),
      .step           (step),
      .emu_valid      (emu_valid[n]),
      .emu_write      (emu_write[n]),
      .emu_addr       (emu_addr[n]),
      .emu_wdata      (emu_wdata[n]),
      .capture_slot   (capture_slot[n]),
      .replay_load    (replay_load[n]),
      .replay_request (head.request),
      .request_valid  (request_valid[n]),
      .request_replay (request_replay[n]),
      .request        (request[n])
    );

    lookup #(
      .PORT (n)
    ) u_lookup (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .enabled         (enabled),
      .request_valid   (request_valid[n]),
      .request_replay  (request_replay[n]),
      .request         (request[n]),
      .port_valid      (request_valid),
      .port_bank       (request_bank),
      .lookup_set      (lookup_set[n]),
      .set_valid       (lookup_valid[n]),
      .tag_read        (port_tag_read[n]),
      .tag_write       (tag_write),
      .tag_set         (tag_set),
      .tag_wdata       (tag_wdata),
      .tag_row         (tag_row[n]),
      .queue_in        (queue_chain[n]),
      .queue_out       (queue_chain[n+1]),
      .execute         (port_execute[n]),
      .queue           (port_queue[n]),
      .replay_hit      (port_replay_hit[n]),
      .disabled_access (port_disabled[n]),
      .way             (port_way[n]),
      .decided         (decided[n])
    );

    assign port_write[n] = decided[n].write;
    assign port_read[n]  = port_execute[n] && !decided[n].write;
    assign port_bank[n]  = decided[n].word_address[BANK_BITS-1:0];
    assign port_frame[n] = {decided[n].word_address[SET_LSB +: SET_BITS], port_way[n]};
    assign port_row[n]   = {port_frame[n], decided[n].word_address[BANK_BITS +: ROW_IN_FRAME_BITS]};
    assign port_wdata[n] = decided[n].wdata;
    assign port_slot[n]  = decided[n].slot;

    port_output u_port_output (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .step         (step),
      .return_valid (return_valid[n]),
      .return_slot  (return_slot[n]),
      .return_data  (return_data[n]),
      .capture_slot (capture_slot[n]),
      .rdata        (emu_rdata[n])
    );

  end

  tag_state u_tag_state (
    .clk           (clk),
    .reset         (reset),
    .lookup_set    (lookup_set),
    .lookup_valid  (lookup_valid),
    .hit_execute   (port_execute),
    .hit_write     (port_write),
    .hit_frame     (port_frame),
    .handler_set   (handler_set),
    .handler_valid (handler_valid),
    .handler_dirty (handler_dirty),
    .handler_lru   (handler_lru),
    .handler_frame (handler_frame),
    .fill_update   (fill_update),
    .clear_dirty   (clear_dirty),
    .clear_all     (clear_all)
  );

  // =========================================================================
  // Crossbars and frame banks
  // =========================================================================

  forward_crossbar u_forward_crossbar (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .port_execute (port_execute),
    .port_write   (port_write),
    .port_bank    (port_bank),
    .port_row     (port_row),
    .port_wdata   (port_wdata),
    .fill_valid   (fill_valid),
    .fill_write   (fill_write),
    .fill_frame   (fill_frame),
    .fill_beat    (fill_beat),
    .fill_data    (receive_data),
    .victim_read  (victim_read),
    .victim_pair  (victim_pair),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata)
  );

  for (genvar n = 0; n < NUM_BANKS; n++) begin : bank

    frame_bank u_frame_bank (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (bank_enable[n]),
      .write   (bank_write[n]),
      .row     (bank_row[n]),
      .wdata   (bank_wdata[n]),
      .rdata   (bank_rdata[n])
    );

  end

  return_crossbar u_return_crossbar (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .bank_rdata      (bank_rdata),
    .port_read       (port_read),
    .port_bank       (port_bank),
    .port_slot       (port_slot),
    .victim_read     (victim_read),
    .victim_pair     (victim_pair),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .return_data     (return_data),
    .writeback_valid (writeback_valid),
    .writeback_data  (writeback_data)
  );

  // =========================================================================
  // Replay queue and miss handler
  // =========================================================================

  replay_queue u_replay_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .stage_queue   (port_queue),
    .stage_request (decided),
    .read_head     (read_head),
    .pop           (pop),
    .head          (head),
    .staging_idle  (staging_idle),
    .queue_empty   (queue_empty)
  );

  miss_handler u_miss_handler (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .port_queue          (port_queue),
    .busy                (busy),
    .hold                (hold),
    .head                (head),
    .queue_empty         (queue_empty),
    .staging_idle        (staging_idle),
    .read_head           (read_head),
    .pop                 (pop),
    .replay_load         (replay_load),
    .replay_hit          (|port_replay_hit),
    .tag_read            (tag_read),
    .tag_write           (tag_write),
    .tag_set             (tag_set),
    .tag_wdata           (tag_wdata),
    .tag_row             (tag_row[0]),
    .handler_set         (handler_set),
    .handler_valid       (handler_valid),
    .handler_dirty       (handler_dirty),
    .handler_lru         (handler_lru),
    .handler_frame       (handler_frame),
    .fill_update         (fill_update),
    .clear_dirty         (clear_dirty),
    .clear_all           (clear_all),
    .enabled             (enabled),
    .window_size         (window_size),
    .window_base         (window_base),
    .pending             (pending),
    .action              (action),
    .status              (status),
    .take                (take),
    .finish              (finish),
    .ack_taken           (ack_taken),
    .out_of_window       (out_of_window),
    .fill_accept         (fill_accept),
    .receive_valid       (receive_valid),
    .receive_beat        (receive_beat),
    .receive_done        (receive_done),
    .fetch_outstanding   (fetch_outstanding),
    .fetch_page          (fetch_page),
    .header_valid        (header_valid),
    .header_data_follows (header_data_follows),
    .header              (header),
    .header_taken        (header_taken),
    .output_empty        (!link_out_valid),
    .stream_start        (stream_start),
    .credit_release      (credit_release),
    .beats_sent          (beats_sent),
    .fill_valid          (fill_valid),
    .fill_write          (fill_write),
    .fill_frame          (fill_frame),
    .fill_beat           (fill_beat)
  );

  // =========================================================================
  // Board memory link and configuration
  // =========================================================================

  link_receive u_link_receive (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .link_in_valid     (link_in_valid),
    .link_in_data      (link_in_data),
    .link_in_ready     (link_in_ready),
    .fetch_outstanding (fetch_outstanding),
    .fetch_page        (fetch_page),
    .fill_accept       (fill_accept),
    .fill_valid        (receive_valid),
    .fill_beat         (receive_beat),
    .fill_data         (receive_data),
    .fill_done         (receive_done),
    .config_valid      (config_valid),
    .config_data       (config_data),
    .drop              (drop)
  );

  link_transmit u_link_transmit (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .link_out_valid      (link_out_valid),
    .link_out_data       (link_out_data),
    .link_out_ready      (link_out_ready),
    .header_valid        (header_valid),
    .header_data_follows (header_data_follows),
    .header              (header),
    .header_taken        (header_taken),
    .stream_start        (stream_start),
    .beat_valid          (writeback_valid),
    .beat_data           (writeback_data),
    .credit_release      (credit_release),
    .beats_sent          (beats_sent)
  );

  configuration u_configuration (
    .clk             (clk),
    .reset           (reset),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .drop            (drop),
    .out_of_window   (out_of_window),
    .disabled_access (port_disabled),
    .pending         (pending),
    .take            (take),
    .finish          (finish),
    .ack_taken       (ack_taken),
    .action          (action),
    .enabled         (enabled),
    .window_size     (window_size),
    .window_base     (window_base),
    .status          (status)
  );

endmodule
