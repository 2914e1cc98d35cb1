// ---------------------------------------------------------------------------
// pge_board.sv : board memory and link model for the testbench
// ---------------------------------------------------------------------------
package pge_board_pkg;

  import pge_reference_pkg::*;

  // Inbound packet kinds
  localparam int KIND_SYNC       = 0;
  localparam int KIND_FILL       = 1;
  localparam int KIND_STRAY_FILL = 2;
  localparam int KIND_CONFIG     = 3;
  localparam int KIND_UNKNOWN    = 4;

  // Unused header bits that must be sent as zero
  localparam bit [123:0] USED_SYNC      = '0;
  localparam bit [123:0] USED_READ      = {84'b0, {40{1'b1}}};
  localparam bit [123:0] USED_WRITE     = {20'b0, {40{1'b1}}, 24'b0, {40{1'b1}}};
  localparam bit [123:0] USED_WRITEBACK = {20'b0, {40{1'b1}}, 64'b0};
  localparam bit [123:0] USED_ACK       = {60'b0, {64{1'b1}}};

  class inbound_packet;
    int         kind;
    bit [127:0] beats [$];
    config_t    settings;
    bit         expect_drop;
    bit         dropped_before_sync;
    bit [39:0]  address;
  endclass

  // Outbound header as the board received it
  typedef struct packed {
    bit [3:0]  opcode;
    bit [39:0] fetch_address;
    bit [39:0] victim_address;
    longint    header_cycle;
  } outbound_record_t;

  // Timing of one fetch, in core edges
  typedef struct packed {
    bit        dirty;
    bit [31:0] request_cycle;
    bit [31:0] last_request_beat;
    bit [31:0] first_data_cycle;
    bit [31:0] last_data_cycle;
  } fetch_record_t;

  class pge_board;
    pge_reference  model;
    bench_random   random;
    bit [63:0]     seed;
    bit [63:0]     memory [longint];

    // Settings
    int            latency;
    int            latency_spread;
    int            ready_low_percent;
    int            gap_percent;
    int            sync_delay;
    bit            hold_ready;
    bit            hold_after_header;
    bit            hold_inbound;
    int            writeback_hold;
    int            ack_hold;
    bit            ack_on_output;

    // Link start
    bit            expect_sync_first;
    bit            engine_sync_seen;
    bit            link_started;
    bit            sync_reply_due;
    longint        sync_reply_cycle;

    // Outbound packet in progress
    bit            receiving;
    int            beat_index;
    link_packet    received;
    link_packet    expected;

    // Fetch
    bit            fetch_pending;
    bit [39:0]     fetch_address;
    bit            fill_scheduled;
    longint        fill_header_cycle;
    fetch_record_t current_fetch;
    fetch_record_t fetch_log [$];

    // Inbound
    inbound_packet in_queue [$];
    inbound_packet in_current;
    int            in_index;
    bit            in_valid;
    bit [127:0]    in_data;

    // Counts
    int            acks_seen;
    int            syncs_seen;
    int            writebacks_seen;
    int            fills_sent;
    int            packets_out;
    bit [63:0]     last_status;
    longint        last_writeback_cycle;
    longint        last_config_cycle;
    longint        unknown_cycles [$];
    outbound_record_t outbound_log [$];

    // Each ACK that arrives sends the next of these at the following edge
    config_t       config_on_ack [$];

    function new(pge_reference model, bit [63:0] seed, bit [63:0] random_seed);
      this.model        = model;
      this.seed         = seed;
      random            = new(random_seed);
      latency           = 8;
      latency_spread    = 0;
      ready_low_percent = 0;
      gap_percent       = 0;
      sync_delay        = 3;
      hold_ready        = 0;
      hold_after_header = 0;
      hold_inbound      = 0;
      writeback_hold    = 0;
      ack_hold          = 0;
      ack_on_output     = 0;
      expect_sync_first = 1;
      engine_sync_seen  = 0;
      link_started      = 0;
      sync_reply_due    = 0;
      sync_reply_cycle  = 0;
      receiving         = 0;
      beat_index        = 0;
      fetch_pending     = 0;
      fetch_address     = '0;
      fill_scheduled    = 0;
      fill_header_cycle = 0;
      current_fetch     = '0;
      in_current        = null;
      in_index          = 0;
      in_valid          = 0;
      in_data           = '0;
      acks_seen         = 0;
      syncs_seen        = 0;
      writebacks_seen   = 0;
      fills_sent        = 0;
      packets_out       = 0;
      last_status       = '0;
      last_writeback_cycle = 0;
      last_config_cycle    = 0;
    endfunction

    function bit [63:0] word(longint address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return board_initial_word(seed, address);
    endfunction

    // The simulator drops an 'in_current == null' term from the return
    // expression, so the packet on the link is tested on its own
    function bit idle();
      if (in_current != null) begin
        return 0;
      end
      return in_queue.size() == 0 && !fill_scheduled && !fetch_pending && !receiving && !sync_reply_due;
    endfunction

    function bit config_in_flight();
      if (in_current != null && in_current.kind == KIND_CONFIG) begin
        return 1;
      end
      foreach (in_queue[index]) begin
        if (in_queue[index].kind == KIND_CONFIG) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // =========================================================================
    // Outbound side
    // =========================================================================
    function void check_unused(bit [127:0] header, bit [123:0] used, string name);
      if ((header[123:0] & ~used) != '0) begin
        report_error($sformatf("%s header has unused bits set: %032h", name, header));
      end
    endfunction

    function void outbound_beat(longint cycle, bit [127:0] data);
      if (receiving) begin
        received.words[2 * beat_index]     = data[63:0];
        received.words[2 * beat_index + 1] = data[127:64];
        beat_index++;
        if (beat_index == PAGE_BEATS) begin
          receiving = 0;
          data_packet_done(cycle);
        end
        return;
      end

      packets_out++;
      received              = new();
      received.opcode       = data[127:124];
      received.header_cycle = cycle;
      if (expect_sync_first && received.opcode != OP_SYNC) begin
        report_error($sformatf("first packet after reset has opcode %h, expected SYNC", received.opcode));
      end
      expect_sync_first = 0;

      case (received.opcode)
        OP_SYNC: begin
          check_unused(data, USED_SYNC, "SYNC");
          engine_sync(cycle);
        end
        OP_READ: begin
          check_unused(data, USED_READ, "READ");
          received.fetch_address = data[39:0];
          fetch_header(cycle);
          schedule_fill(cycle);
        end
        OP_WRITE: begin
          check_unused(data, USED_WRITE, "WRITE");
          received.fetch_address  = data[39:0];
          received.victim_address = data[103:64];
          fetch_header(cycle);
          receiving  = 1;
          beat_index = 0;
        end
        OP_WRITEBACK: begin
          check_unused(data, USED_WRITEBACK, "WRITEBACK");
          received.victim_address = data[103:64];
          writeback_header();
          receiving  = 1;
          beat_index = 0;
        end
        OP_ACK: begin
          check_unused(data, USED_ACK, "ACK");
          received.status = data[63:0];
          acknowledge();
        end
        default: begin
          report_error($sformatf("outbound header with unknown opcode %h: %032h", received.opcode, data));
        end
      endcase
      outbound_log.push_back({received.opcode, received.fetch_address, received.victim_address, cycle});
    endfunction

    function void engine_sync(longint cycle);
      syncs_seen++;
      if (engine_sync_seen) begin
        report_error("second SYNC from the engine without a reset");
      end
      engine_sync_seen = 1;

      // Outstanding work is cancelled, so no FILL from before the reset follows
      fetch_pending  = 0;
      fill_scheduled = 0;
      in_queue.delete();
      sync_reply_due   = 1;
      sync_reply_cycle = cycle + sync_delay;
    endfunction

    function void fetch_header(longint cycle);
      string name;
      name = (received.opcode == OP_WRITE) ? "WRITE" : "READ";
      if (fetch_pending) begin
        report_error($sformatf("%s of %010h while the fetch of %010h is outstanding",
                               name, received.fetch_address, fetch_address));
      end
      if (model.action_started) begin
        report_error($sformatf("%s of %010h during a configuration action", name, received.fetch_address));
      end
      if (model.expected_fetches.size() == 0) begin
        report_error($sformatf("unexpected %s of %010h", name, received.fetch_address));
        expected = null;
      end else begin
        expected = model.expected_fetches.pop_front();
        if (expected.opcode != received.opcode) begin
          report_error($sformatf("%s of %010h sent, expected opcode %h for %010h",
                                 name, received.fetch_address, expected.opcode, expected.fetch_address));
        end
        if (expected.fetch_address != received.fetch_address) begin
          report_error($sformatf("%s fetch address %010h, expected %010h",
                                 name, received.fetch_address, expected.fetch_address));
        end
        if (received.opcode == OP_WRITE && expected.victim_address != received.victim_address) begin
          report_error($sformatf("WRITE victim address %010h, expected %010h",
                                 received.victim_address, expected.victim_address));
        end
      end
      fetch_pending               = 1;
      fetch_address               = received.fetch_address;
      current_fetch               = '0;
      current_fetch.dirty         = (received.opcode == OP_WRITE);
      current_fetch.request_cycle = 32'(cycle);
    endfunction

    function void schedule_fill(longint cycle);
      current_fetch.last_request_beat = 32'(cycle);
      fill_scheduled    = 1;
      fill_header_cycle = cycle + latency + random.below(latency_spread + 1) - 1;
    endfunction

    function void writeback_header();
      if (fetch_pending || model.expected_fetches.size() != 0) begin
        report_error($sformatf("WRITEBACK of %010h before the queued misses were served",
                               received.victim_address));
      end
      if (model.config_queue.size() == 0) begin
        report_error($sformatf("WRITEBACK of %010h with no CONFIG outstanding", received.victim_address));
        return;
      end
      if (!model.action_started) begin
        model.start_action();
      end
      if (!model.writeback_expected(received.victim_address)) begin
        report_error($sformatf("WRITEBACK of %010h, which is no dirty frame still to be written",
                               received.victim_address));
      end
    endfunction

    function void data_packet_done(longint cycle);
      longint first_word;
      first_word = longint'(received.victim_address >> 3);
      if (received.opcode == OP_WRITE) begin
        if (expected != null) begin
          for (int index = 0; index < PAGE_WORDS; index++) begin
            if (received.words[index] !== expected.words[index]) begin
              report_error($sformatf("WRITE of victim %010h word %0d is %016h, expected %016h",
                                     received.victim_address, index, received.words[index],
                                     expected.words[index]));
            end
          end
        end
        for (int index = 0; index < PAGE_WORDS; index++) begin
          memory[first_word + index] = received.words[index];
        end
        schedule_fill(cycle);
      end else begin
        writebacks_seen++;
        last_writeback_cycle = cycle;
        if (model.config_queue.size() != 0) begin
          model.writeback_done(received.victim_address, received);
        end
        for (int index = 0; index < PAGE_WORDS; index++) begin
          memory[first_word + index] = received.words[index];
        end
      end
    endfunction

    function void acknowledge();
      config_t settings;
      acks_seen++;
      if (model.config_queue.size() == 0) begin
        report_error($sformatf("ACK with no CONFIG outstanding, status %016h", received.status));
        return;
      end
      if (fetch_pending || model.expected_fetches.size() != 0) begin
        report_error("ACK before the queued misses were served");
      end
      if (!model.action_started) begin
        model.start_action();
      end
      if (model.writeback_pending.size() != 0) begin
        report_error($sformatf("ACK with %0d dirty frames not written back, first %010h",
                               model.writeback_pending.size(), model.writeback_pending[0]));
      end
      settings    = model.config_queue[0];
      last_status = received.status;
      model.finish_action();
      model.acknowledge_status(received.status, settings.clear_counters);
      if (settings.flush || settings.window_change) begin
        compare_memory("after a flush");
      end
      if (config_on_ack.size() != 0) begin
        push_config(config_on_ack.pop_front(), 0);
      end
    endfunction

    // Board memory against the reference model's expected contents
    function void compare_memory(string when);
      int     mismatches;
      longint address;
      mismatches = 0;
      foreach (memory[address_key]) begin
        address = address_key;
        if (memory[address] !== model.board_word(address)) begin
          mismatches++;
          if (mismatches <= 4) begin
            report_error($sformatf("board word %010h is %016h %s, expected %016h",
                                   address << 3, memory[address], when, model.board_word(address)));
          end
        end
      end
      foreach (model.board[address_key]) begin
        address = address_key;
        if (!memory.exists(address) && model.board[address] !== word(address)) begin
          mismatches++;
          if (mismatches <= 4) begin
            report_error($sformatf("board word %010h is %016h %s, expected %016h",
                                   address << 3, word(address), when, model.board[address]));
          end
        end
      end
    endfunction

    // =========================================================================
    // Inbound side
    // =========================================================================
    function inbound_packet make_fill(bit [39:0] address, int kind);
      inbound_packet packet;
      bit [127:0]    beat;
      longint        first_word;
      packet          = new();
      packet.kind     = kind;
      packet.address  = address;
      beat            = '0;
      beat[127:124]   = OP_FILL;
      beat[39:0]      = address;
      packet.beats.push_back(beat);
      first_word = longint'(address >> 3);
      for (int index = 0; index < PAGE_BEATS; index++) begin
        beat[63:0]   = word(first_word + 2 * index);
        beat[127:64] = word(first_word + 2 * index + 1);
        packet.beats.push_back(beat);
      end
      return packet;
    endfunction

    function void push_config(config_t settings, bit expect_drop);
      inbound_packet packet;
      packet             = new();
      packet.kind        = KIND_CONFIG;
      packet.settings    = settings;
      packet.expect_drop = expect_drop;
      packet.beats.push_back(config_header(settings));
      in_queue.push_back(packet);
    endfunction

    function void push_stray_fill(bit [39:0] address);
      in_queue.push_back(make_fill(address, KIND_STRAY_FILL));
    endfunction

    function void push_unknown(bit [3:0] opcode);
      inbound_packet packet;
      bit [127:0]    beat;
      packet        = new();
      packet.kind   = KIND_UNKNOWN;
      beat          = {random.next64(), random.next64()};
      beat[127:124] = opcode;
      packet.beats.push_back(beat);
      in_queue.push_back(packet);
    endfunction

    function void push_sync();
      inbound_packet packet;
      bit [127:0]    beat;
      packet        = new();
      packet.kind   = KIND_SYNC;
      beat          = '0;
      beat[127:124] = OP_SYNC;
      packet.beats.push_back(beat);
      in_queue.push_back(packet);
    endfunction

    // A beat taken by the engine at this edge
    function void inbound_taken(longint cycle, bit lost);
      inbound_packet packet;
      packet   = in_current;
      in_valid = 0;
      if (packet == null) begin
        return;
      end

      if (in_index == 0 && !lost) begin
        header_taken(packet, cycle);
      end else if (packet.kind == KIND_FILL && !packet.dropped_before_sync && !lost) begin
        if (in_index == 1) begin
          current_fetch.first_data_cycle = 32'(cycle);
        end
        if (in_index == PAGE_BEATS) begin
          current_fetch.last_data_cycle = 32'(cycle);
          fetch_log.push_back(current_fetch);
          fetch_pending = 0;
        end
      end

      in_index++;
      if (in_index == packet.beats.size()) begin
        in_current = null;
      end
    endfunction

    function void header_taken(inbound_packet packet, longint cycle);
      if (!link_started) begin
        if (packet.kind == KIND_SYNC) begin
          link_started = 1;
        end else begin
          packet.dropped_before_sync = 1;
        end
        return;
      end
      case (packet.kind)
        KIND_FILL: begin
          fills_sent++;
        end
        KIND_STRAY_FILL: begin
          model.count_drop(cycle);
        end
        KIND_UNKNOWN: begin
          model.count_drop(cycle);
          unknown_cycles.push_back(cycle);
        end
        KIND_CONFIG: begin
          last_config_cycle = cycle;
          if (packet.expect_drop) begin
            model.count_drop(cycle);
          end else begin
            model.config_accepted(packet.settings, cycle);
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Engine reset seen at this edge: the link controller drops cut packets
    function void engine_reset();
      receiving         = 0;
      expect_sync_first = 1;
      engine_sync_seen  = 0;
      link_started      = 0;
      sync_reply_due    = 0;
      if (in_current != null && in_index > 0) begin
        in_current = null;
        in_valid   = 0;
      end
      foreach (in_queue[index]) begin
        if (in_queue[index].kind == KIND_SYNC) begin
          in_queue.delete(index);
          break;
        end
      end
    endfunction

    // =========================================================================
    // Per cycle
    // =========================================================================
    function void tick(longint cycle);
      if (fill_scheduled && cycle >= fill_header_cycle - 1) begin
        fill_scheduled = 0;
        in_queue.push_back(make_fill(fetch_address, KIND_FILL));
      end
      if (sync_reply_due && cycle >= sync_reply_cycle) begin
        sync_reply_due = 0;
        push_sync();
      end
    endfunction

    function bit ready_next();
      if (hold_ready) begin
        return 0;
      end
      if (hold_after_header && receiving && beat_index == 0) begin
        return 0;
      end

      // Last data beat of a flush, then its ACK
      if (writeback_hold > 0 && receiving && received.opcode == OP_WRITEBACK &&
          beat_index == PAGE_BEATS - 1 && model.writeback_pending.size() == 1) begin
        writeback_hold--;
        return 0;
      end
      if (ack_hold > 0 && ack_on_output) begin
        ack_hold--;
        return 0;
      end
      return !random.chance(ready_low_percent);
    endfunction

    // Valid stays high and the beat stays put until the engine takes it
    function void drive_next();
      if (in_current == null && in_queue.size() > 0) begin
        in_current = in_queue.pop_front();
        in_index   = 0;
        in_valid   = 0;
      end
      if (in_current == null) begin
        in_valid = 0;
        in_data  = {random.next64(), random.next64()};
        return;
      end
      if (!in_valid) begin
        in_valid = !random.chance(gap_percent) && !hold_inbound;
      end
      if (in_valid) begin
        in_data = in_current.beats[in_index];
      end else begin
        in_data = {random.next64(), random.next64()};
      end
    endfunction
  endclass

endpackage
