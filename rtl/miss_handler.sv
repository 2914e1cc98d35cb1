// ---------------------------------------------------------------------------
// miss_handler.sv : replay, miss, fill, flush and configuration actions
// ---------------------------------------------------------------------------
module miss_handler
  import pge_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Stall and queue decisions
  input  logic                            stall,
  input  logic [NUM_PORTS-1:0]            port_queue,
  output logic                            busy,
  output logic                            hold,

  // Replay queue
  input  queue_entry_t                    head,
  input  logic                            queue_empty,
  input  logic                            staging_idle,
  output logic                            read_head,
  output logic                            pop,
  output logic [NUM_PORTS-1:0]            replay_load,

  // Replay result from the lookup registers
  input  logic                            replay_hit,

  // Tag macros
  output logic                            tag_read,
  output logic                            tag_write,
  output logic [SET_BITS-1:0]             tag_set,
  output logic [TAG_ROW_BITS-1:0]         tag_wdata,
  input  logic [TAG_ROW_BITS-1:0]         tag_row,

  // Tag state
  output logic [SET_BITS-1:0]             handler_set,
  input  logic [1:0]                      handler_valid,
  input  logic [1:0]                      handler_dirty,
  input  logic                            handler_lru,
  output logic [FRAME_BITS-1:0]           handler_frame,
  output logic                            fill_update,
  output logic                            clear_dirty,
  output logic                            clear_all,

  // Configuration
  input  logic                            enabled,
  input  logic [PAGE_BITS-1:0]            window_size,
  input  logic [BOARD_PAGE_BITS-1:0]      window_base,
  input  logic                            pending,
  input  logic [ACTION_BITS-1:0]          action,
  input  logic [63:0]                     status,
  output logic                            take,
  output logic                            finish,
  output logic                            ack_taken,
  output logic                            out_of_window,

  // Link receive
  input  logic                            fill_accept,
  input  logic                            receive_valid,
  input  logic [BEAT_BITS-1:0]            receive_beat,
  input  logic                            receive_done,
  output logic                            fetch_outstanding,
  output logic [BOARD_PAGE_BITS-1:0]      fetch_page,

  // Link transmit
  output logic                            header_valid,
  output logic                            header_data_follows,
  output logic [LINK_BITS-1:0]            header,
  input  logic                            header_taken,
  input  logic                            output_empty,
  output logic                            stream_start,
  input  logic                            credit_release,
  input  logic [BEAT_BITS:0]              beats_sent,

  // Fill and victim read path
  output logic                            fill_valid,
  output logic                            fill_write,
  output logic [FRAME_BITS-1:0]           fill_frame,
  output logic [BEAT_BITS-1:0]            fill_beat
);

  // Cycles from the stall rising until every capture has left its lookup
  // register and reached the staging rows.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // Victim reads issued before the header is offered, so that the header
  // leaves just ahead of the first data beat.
  localparam int HEADER_LEAD = 5;

  // Victim reads in flight or buffered in the link transmitter. A beat takes
  // eight cycles from its read to the release of its credit.
  localparam logic [3:0] CREDITS = 4'd8;

  // Cycles after the last replay until its read data is in its slot
  localparam logic [2:0] FINISH_CYCLES = 3'd2;

  typedef enum logic [4:0] {
    STATE_SYNC,
    STATE_IDLE,
    STATE_REPLAY_READ,
    STATE_REPLAY_ISSUE,
    STATE_REPLAY_WAIT,
    STATE_REPLAY_RESULT,
    STATE_WINDOW_CHECK,
    STATE_TAG_READ,
    STATE_TAG_WAIT,
    STATE_VICTIM_ADDRESS,
    STATE_SEND_READ,
    STATE_WRITEBACK,
    STATE_WAIT_FILL,
    STATE_TAG_WRITE,
    STATE_FINISH,
    STATE_ACTION_TAKE,
    STATE_ACTION_START,
    STATE_FLUSH_SCAN,
    STATE_FLUSH_CHECK,
    STATE_FLUSH_NEXT,
    STATE_ACTION_END,
    STATE_SEND_ACK,
    STATE_ACK_WAIT
  } state_t;

  state_t                     state;
  state_t                     state_next;
  logic [3:0]                 drain_count;
  logic                       drained;
  logic [2:0]                 wait_count;
  logic                       flushing;
  logic [FRAME_BITS-1:0]      frame;
  logic                       victim_way;
  logic [TAG_BITS-1:0]        victim_tag;
  logic [TAG_BITS-1:0]        other_tag;
  logic                       way_next;
  logic                       victim_dirty;
  logic [BOARD_PAGE_BITS-1:0] victim_page;
  logic [BEAT_BITS:0]         read_beat;
  logic                       header_sent;
  logic [3:0]                 in_flight;
  logic                       victim_issue;
  logic [SET_BITS-1:0]        head_set;
  logic [TAG_BITS-1:0]        head_tag;
  logic [PAGE_BITS-1:0]       head_page;
  logic                       in_window;
  logic                       choice_way;
  logic                       stream_done;
  logic [3:0]                 opcode;

  // =========================================================================
  // Head fields
  // =========================================================================

  assign head_set  = head.request.word_address[SET_LSB +: SET_BITS];
  assign head_tag  = head.request.word_address[TAG_LSB +: TAG_BITS];
  assign head_page = head.request.word_address[PAGE_LSB +: PAGE_BITS];

  // =========================================================================
  // Drain after the stall rises
  // =========================================================================

  // The count restarts at every rise of the stall. The stall is part of the
  // drained condition, because the count is cleared only at the edge after
  // a cycle with the stall low: in the cycle after the stall falls it still
  // holds the last window's count, and no replay or action may start on it.
  always_ff @(posedge clk) begin
    if (reset || !stall) begin
      drain_count <= '0;
    end else if (drain_count != DRAIN_CYCLES) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  assign drained = stall && drain_count == DRAIN_CYCLES;

  // =========================================================================
  // State machine
  // =========================================================================

  always_comb begin
    state_next = state;
    case (state)
      STATE_SYNC: begin
        if (header_taken) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (drained && staging_idle) begin
          if (!queue_empty) begin
            state_next = STATE_REPLAY_READ;
          end else if (busy) begin
            state_next = STATE_FINISH;
          end else if (pending) begin
            state_next = STATE_ACTION_TAKE;
          end
        end
      end
      STATE_REPLAY_READ: begin
        state_next = STATE_REPLAY_ISSUE;
      end
      STATE_REPLAY_ISSUE: begin
        state_next = STATE_REPLAY_WAIT;
      end
      STATE_REPLAY_WAIT: begin
        if (wait_count == '0) begin
          state_next = STATE_REPLAY_RESULT;
        end
      end
      STATE_REPLAY_RESULT: begin
        state_next = replay_hit ? STATE_IDLE : STATE_WINDOW_CHECK;
      end
      STATE_WINDOW_CHECK: begin
        state_next = in_window ? STATE_TAG_READ : STATE_IDLE;
      end
      STATE_TAG_READ: begin
        state_next = STATE_TAG_WAIT;
      end
      STATE_TAG_WAIT: begin
        state_next = STATE_VICTIM_ADDRESS;
      end
      STATE_VICTIM_ADDRESS: begin
        state_next = (flushing || victim_dirty) ? STATE_WRITEBACK : STATE_SEND_READ;
      end
      STATE_SEND_READ: begin
        if (header_taken) begin
          state_next = STATE_WAIT_FILL;
        end
      end
      STATE_WRITEBACK: begin
        if (stream_done) begin
          state_next = flushing ? STATE_FLUSH_NEXT : STATE_WAIT_FILL;
        end
      end
      STATE_WAIT_FILL: begin
        if (receive_done) begin
          state_next = STATE_TAG_WRITE;
        end
      end
      STATE_TAG_WRITE: begin
        state_next = STATE_REPLAY_READ;
      end
      STATE_FINISH: begin
        if (wait_count == '0) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ACTION_TAKE: begin
        state_next = STATE_ACTION_START;
      end
      STATE_ACTION_START: begin
        state_next = (action[ACTION_WINDOW] || action[ACTION_FLUSH]) ? STATE_FLUSH_SCAN : STATE_ACTION_END;
      end
      STATE_FLUSH_SCAN: begin
        state_next = STATE_FLUSH_CHECK;
      end
      STATE_FLUSH_CHECK: begin
        state_next = (handler_valid[frame[0]] && handler_dirty[frame[0]]) ? STATE_TAG_READ : STATE_FLUSH_NEXT;
      end
      STATE_FLUSH_NEXT: begin
        state_next = (frame == '1) ? STATE_ACTION_END : STATE_FLUSH_SCAN;
      end
      STATE_ACTION_END: begin
        state_next = STATE_SEND_ACK;
      end
      STATE_SEND_ACK: begin
        if (header_taken) begin
          state_next = STATE_ACK_WAIT;
        end
      end
      STATE_ACK_WAIT: begin
        if (output_empty) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_SYNC;
    end else begin
      state <= state_next;
    end
  end

  // =========================================================================
  // Episode and action flags
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      busy       <= 1'b0;
      wait_count <= '0;
      flushing   <= 1'b0;
    end else begin
      if (|port_queue) begin
        busy <= 1'b1;
      end else if (state == STATE_FINISH && wait_count == '0) begin
        busy <= 1'b0;
      end

      if (state == STATE_REPLAY_ISSUE) begin
        wait_count <= 3'd1;
      end else if (state == STATE_IDLE) begin
        wait_count <= FINISH_CYCLES;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end

      if (state == STATE_ACTION_START) begin
        flushing <= action[ACTION_WINDOW] || action[ACTION_FLUSH];
      end else if (state == STATE_ACTION_END) begin
        flushing <= 1'b0;
      end
    end
  end

  assign hold = !enabled || busy || pending || state != STATE_IDLE;

  // =========================================================================
  // Replay
  // =========================================================================

  assign read_head     = state == STATE_REPLAY_READ;
  assign replay_load   = (state == STATE_REPLAY_ISSUE) ? NUM_PORTS'(1) << head.port : '0;
  assign in_window     = head_page < window_size;
  assign out_of_window = state == STATE_WINDOW_CHECK && !in_window;
  assign pop           = (state == STATE_REPLAY_RESULT && replay_hit) || out_of_window;

  // =========================================================================
  // Victim is an invalid way first, else the LRU way
  // =========================================================================

  assign handler_set   = flushing ? frame[FRAME_BITS-1:1] : head_set;
  assign handler_frame = frame;
  assign choice_way    = !handler_valid[0] ? 1'b0 : !handler_valid[1] ? 1'b1 : handler_lru;

  always_ff @(posedge clk) begin
    if (state == STATE_ACTION_START) begin
      frame <= '0;
    end else if (state == STATE_FLUSH_NEXT) begin
      frame <= frame + 1'b1;
    end else if (state == STATE_TAG_WAIT && !flushing) begin
      frame <= {head_set, choice_way};
    end
  end

  // The tag row splits into the victim's tag and the tag of the other way,
  // which is written back unchanged with the fill.
  assign way_next = flushing ? frame[0] : choice_way;

  always_ff @(posedge clk) begin
    if (state == STATE_TAG_WAIT) begin
      victim_way   <= way_next;
      victim_tag   <= way_next ? tag_row[TAG_FIELD_BITS +: TAG_BITS] : tag_row[0 +: TAG_BITS];
      other_tag    <= way_next ? tag_row[0 +: TAG_BITS] : tag_row[TAG_FIELD_BITS +: TAG_BITS];
      victim_dirty <= flushing || (handler_valid[choice_way] && handler_dirty[choice_way]);
    end
  end

  // =========================================================================
  // Board page numbers of the fetch and the victim
  // =========================================================================

  always_ff @(posedge clk) begin
    if (state == STATE_WINDOW_CHECK) begin
      fetch_page <= window_base + BOARD_PAGE_BITS'(head_page);
    end
    if (state == STATE_VICTIM_ADDRESS) begin
      victim_page <= window_base + BOARD_PAGE_BITS'({victim_tag, frame[FRAME_BITS-1:1]});
    end
  end

  // =========================================================================
  // Tag macros and tag state
  // =========================================================================

  assign tag_read  = state == STATE_TAG_READ;
  assign tag_write = state == STATE_TAG_WRITE;
  assign tag_set   = handler_set;

  assign tag_wdata = victim_way ? {TAG_FIELD_BITS'(head_tag), TAG_FIELD_BITS'(other_tag)} : {TAG_FIELD_BITS'(other_tag), TAG_FIELD_BITS'(head_tag)};

  assign fill_update = state == STATE_TAG_WRITE;
  assign clear_dirty = state == STATE_WRITEBACK && stream_done && flushing;
  assign clear_all   = state == STATE_ACTION_END && (action[ACTION_WINDOW] || action[ACTION_FLUSH] || action[ACTION_INVALIDATE]);

  // =========================================================================
  // Configuration handshake
  // =========================================================================

  assign take      = state == STATE_ACTION_TAKE;
  assign finish    = state == STATE_ACTION_END;
  assign ack_taken = state == STATE_SEND_ACK && header_taken;

  // =========================================================================
  // Fetch
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_outstanding <= 1'b0;
    end else if (fill_accept) begin
      fetch_outstanding <= 1'b0;
    end else if (header_taken && (state == STATE_SEND_READ || (state == STATE_WRITEBACK && !flushing))) begin
      fetch_outstanding <= 1'b1;
    end
  end

  // =========================================================================
  // Victim data stream
  // =========================================================================

  assign stream_start = state == STATE_VICTIM_ADDRESS;
  assign stream_done  = header_sent && beats_sent[BEAT_BITS];
  assign victim_issue = state == STATE_WRITEBACK && !read_beat[BEAT_BITS] && (in_flight != CREDITS || credit_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat   <= '0;
      header_sent <= 1'b0;
      in_flight   <= '0;
    end else begin
      if (stream_start) begin
        read_beat   <= '0;
        header_sent <= 1'b0;
      end else if (state == STATE_WRITEBACK) begin
        if (victim_issue) begin
          read_beat <= read_beat + 1'b1;
        end
        if (header_taken) begin
          header_sent <= 1'b1;
        end
      end
      in_flight <= in_flight + 4'(victim_issue) - 4'(credit_release);
    end
  end

  // Fill beats from the link and victim reads never overlap in time
  assign fill_valid = receive_valid || victim_issue;
  assign fill_write = receive_valid;
  assign fill_frame = frame;
  assign fill_beat  = receive_valid ? receive_beat : read_beat[BEAT_BITS-1:0];

  // =========================================================================
  // Headers
  // =========================================================================

  always_comb begin
    case (state)
      STATE_SYNC:      opcode = OPCODE_SYNC;
      STATE_SEND_READ: opcode = OPCODE_READ;
      STATE_WRITEBACK: opcode = flushing ? OPCODE_WRITEBACK : OPCODE_WRITE;
      default:         opcode = OPCODE_ACK;
    endcase
  end

  assign header_valid        = state == STATE_SYNC || state == STATE_SEND_READ || state == STATE_SEND_ACK || (state == STATE_WRITEBACK && !header_sent && (read_beat >= (BEAT_BITS + 1)'(HEADER_LEAD)));
  assign header_data_follows = state == STATE_WRITEBACK;

  always_comb begin
    header                   = '0;
    header[LINK_BITS-1 -: 4] = opcode;
    if (state == STATE_WRITEBACK) begin
      header[64 +: 40] = {victim_page, 9'b0};
    end
    if (state == STATE_SEND_READ || (state == STATE_WRITEBACK && !flushing)) begin
      header[0 +: 40] = {fetch_page, 9'b0};
    end
    if (state == STATE_SEND_ACK) begin
      header[0 +: 64] = status;
    end
  end

endmodule
