// ---------------------------------------------------------------------------
// pge_reference.sv : reference model of the paging engine
// ---------------------------------------------------------------------------
package pge_reference_pkg;

  // ===========================================================================
  // Sizes and link codes
  // ===========================================================================
  localparam int NUM_PORTS    = 4;
  localparam int NUM_BANKS    = pge_bench_size::BANKS;
  localparam int BANK_BITS    = $clog2(NUM_BANKS);
  localparam int NUM_SETS     = 2 * NUM_BANKS;
  localparam int SET_BITS     = $clog2(NUM_SETS);
  localparam int NUM_WAYS     = 2;
  localparam int PAGE_WORDS   = 64;
  localparam int FRAME_ROWS   = PAGE_WORDS / NUM_BANKS;
  localparam int PAGE_BEATS   = 32;
  localparam int RETURN_EDGES = 7;

  localparam bit [3:0] OP_SYNC      = 4'h1;
  localparam bit [3:0] OP_READ      = 4'h2;
  localparam bit [3:0] OP_WRITE     = 4'h3;
  localparam bit [3:0] OP_WRITEBACK = 4'h4;
  localparam bit [3:0] OP_ACK       = 4'h5;
  localparam bit [3:0] OP_FILL      = 4'h8;
  localparam bit [3:0] OP_CONFIG    = 4'h9;

  // ===========================================================================
  // Error report
  // ===========================================================================
  longint unsigned current_cycle   = 0;
  real             current_time_ns = 0.0;
  int unsigned     error_count     = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d time %0.3f ns: %s", current_cycle, current_time_ns, message);
    end
  endfunction

  // ===========================================================================
  // Types
  // ===========================================================================
  typedef struct packed {
    bit        valid;
    bit        write;
    bit [35:0] address;
    bit [63:0] wdata;
  } request_t;

  typedef request_t [NUM_PORTS-1:0] capture_set_t;

  typedef bit [BANK_BITS-1:0] bank_t;
  typedef bit [SET_BITS-1:0]  set_t;

  typedef struct packed {
    bit        window_change;
    bit        enable_engine;
    bit        disable_engine;
    bit        flush;
    bit        invalidate;
    bit        clear_counters;
    bit [26:0] size;
    bit [30:0] base;
  } config_t;

  // One slot of a port output, loaded at the seventh emulation edge
  typedef struct packed {
    bit [63:0] data;
    bit        read;
    bank_t     bank;
    bit [31:0] cycle;
  } return_entry_t;

  // ===========================================================================
  // Helpers
  // ===========================================================================
  function automatic bit [26:0] page_of(bit [35:0] address);
    return address[35:9];
  endfunction

  // Fields of the bank count (Paging engine specification, section 3)
  function automatic set_t set_of(bit [26:0] page);
    return page[SET_BITS-1:0];
  endfunction

  function automatic bank_t bank_of(bit [35:0] address);
    return address[BANK_BITS+2:3];
  endfunction

  function automatic bit [5:0] word_of(bit [35:0] address);
    return address[8:3];
  endfunction

  function automatic bit [35:0] word_address(bit [26:0] page, bit [5:0] word);
    return {page, word, 3'b000};
  endfunction

  // Board memory before any write, a hash of the word address
  function automatic bit [63:0] board_initial_word(bit [63:0] seed, longint word_address);
    bit [63:0] z;
    z = seed + 64'h9E3779B97F4A7C15 * (64'(word_address) + 64'd1);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [127:0] config_header(config_t settings);
    bit [127:0] header;
    header          = '0;
    header[127:124] = OP_CONFIG;
    header[0]       = settings.window_change;
    header[1]       = settings.enable_engine;
    header[2]       = settings.disable_engine;
    header[3]       = settings.flush;
    header[4]       = settings.invalidate;
    header[5]       = settings.clear_counters;
    header[58:32]   = settings.size;
    header[94:64]   = settings.base;
    return header;
  endfunction

  function automatic bit [15:0] saturate16(int unsigned value);
    return (value > 65535) ? 16'hFFFF : value[15:0];
  endfunction

  // Saturation flag of a count kept in full
  function automatic bit saturated(int unsigned value);
    return value > 65535;
  endfunction

  // ===========================================================================
  // Pseudo-random source
  // ===========================================================================
  // xorshift64*, so a run repeats exactly on RTL and netlists
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h5DEECE66D1234567;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next64();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Outbound packet, as expected or as received
  // ===========================================================================
  class link_packet;
    bit [3:0]  opcode;
    bit [39:0] fetch_address;
    bit [39:0] victim_address;
    bit [63:0] status;
    bit [63:0] words [PAGE_WORDS];
    longint    header_cycle;
    longint    capture_cycle;
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================
  // Requests take effect one after another in request order (capture edge,
  // then port). The queue decision only says when the stall must rise, since
  // every request after a queued one is queued too.
  class pge_reference;
    bit [63:0]     seed;

    // Frames
    bit            frame_valid [NUM_SETS][NUM_WAYS];
    bit            frame_dirty [NUM_SETS][NUM_WAYS];
    bit [26:0]     frame_page  [NUM_SETS][NUM_WAYS];
    bit [63:0]     frame_data  [NUM_SETS][NUM_WAYS][PAGE_WORDS];
    bit            lru_way     [NUM_SETS];

    // Configuration and status
    bit            enabled;
    bit [30:0]     window_base;
    bit [26:0]     window_size;
    int unsigned   dropped_count;
    int unsigned   out_of_window_count;
    int unsigned   disabled_count;

    // Drops by the edge at which their header transferred, and the counts
    // as they stood at the edge that loaded the last ACK header (edge A)
    longint        drop_cycles [$];
    longint        ack_load_cycle;
    bit            ack_load_seen;
    int unsigned   window_count_at_ack;
    int unsigned   disabled_count_at_ack;

    // Queue and link
    bit            queue_active;
    link_packet    expected_fetches [$];
    config_t       config_queue [$];
    longint        config_accept_cycle [$];
    bit            action_started;
    bit [39:0]     writeback_pending [$];

    // Expected board memory, by word address
    bit [63:0]     board [longint];

    // Port outputs
    return_entry_t returns [NUM_PORTS][$];

    function new(bit [63:0] seed);
      this.seed = seed;
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset of the engine (board memory is kept)
    // -------------------------------------------------------------------------
    function void reset();
      foreach (frame_valid[set, way]) begin
        frame_valid[set][way] = 0;
        frame_dirty[set][way] = 0;
        frame_page[set][way]  = '0;
      end
      foreach (lru_way[set]) begin
        lru_way[set] = 0;
      end
      enabled             = 0;
      window_base         = '0;
      window_size         = '0;
      dropped_count       = 0;
      out_of_window_count = 0;
      disabled_count      = 0;
      drop_cycles.delete();
      ack_load_cycle        = 0;
      ack_load_seen         = 0;
      window_count_at_ack   = 0;
      disabled_count_at_ack = 0;
      queue_active        = 0;
      action_started      = 0;
      expected_fetches.delete();
      config_queue.delete();
      config_accept_cycle.delete();
      writeback_pending.delete();
      for (int port = 0; port < NUM_PORTS; port++) begin
        returns[port].delete();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Addresses and lookup
    // -------------------------------------------------------------------------
    function bit [63:0] board_word(longint address);
      if (board.exists(address)) begin
        return board[address];
      end
      return board_initial_word(seed, address);
    endfunction

    function bit [39:0] board_address(bit [26:0] page);
      bit [40:0] address;
      address = ({10'b0, window_base} + {14'b0, page}) << 9;
      return address[39:0];
    endfunction

    function bit in_window(bit [26:0] page);
      return page < window_size;
    endfunction

    function int find_way(bit [26:0] page);
      set_t set;
      set = set_of(page);
      for (int way = 0; way < NUM_WAYS; way++) begin
        if (frame_valid[set][way] && frame_page[set][way] == page) begin
          return way;
        end
      end
      return -1;
    endfunction

    function bit on_chip(bit [26:0] page);
      return find_way(page) >= 0;
    endfunction

    // Value that a read of this address would return now
    function bit [63:0] logical_word(bit [35:0] address);
      bit [26:0] page;
      int        way;
      page = page_of(address);
      way  = find_way(page);
      if (way >= 0) begin
        return frame_data[set_of(page)][way][word_of(address)];
      end
      if (!in_window(page)) begin
        return '0;
      end
      return board_word(longint'(board_address(page) >> 3) + longint'(word_of(address)));
    endfunction

    function void on_chip_pages(ref bit [26:0] pages [$]);
      pages.delete();
      foreach (frame_valid[set, way]) begin
        if (frame_valid[set][way]) begin
          pages.push_back(frame_page[set][way]);
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Miss: victim, writeback with the fetch, fill
    // -------------------------------------------------------------------------
    function void fill(bit [26:0] page);
      set_t       set;
      int         victim;
      link_packet packet;
      longint     victim_word;
      longint     fetch_word;

      set = set_of(page);
      if (!frame_valid[set][0]) begin
        victim = 0;
      end else if (!frame_valid[set][1]) begin
        victim = 1;
      end else begin
        victim = lru_way[set];
      end

      packet               = new();
      packet.fetch_address = board_address(page);
      if (frame_valid[set][victim] && frame_dirty[set][victim]) begin
        packet.opcode         = OP_WRITE;
        packet.victim_address = board_address(frame_page[set][victim]);
        victim_word           = longint'(packet.victim_address >> 3);
        for (int word = 0; word < PAGE_WORDS; word++) begin
          packet.words[word]        = frame_data[set][victim][word];
          board[victim_word + word] = frame_data[set][victim][word];
        end
      end else begin
        packet.opcode         = OP_READ;
        packet.victim_address = '0;
      end
      expected_fetches.push_back(packet);

      fetch_word = longint'(packet.fetch_address >> 3);
      for (int word = 0; word < PAGE_WORDS; word++) begin
        frame_data[set][victim][word] = board_word(fetch_word + word);
      end
      frame_valid[set][victim] = 1;
      frame_dirty[set][victim] = 0;
      frame_page[set][victim]  = page;
      lru_way[set]             = !victim[0];
    endfunction

    // -------------------------------------------------------------------------
    // One access in request order; returns the read data
    // -------------------------------------------------------------------------
    function bit [63:0] access(request_t request);
      bit [26:0] page;
      set_t      set;
      bit [5:0]  word;
      int        way;

      page = page_of(request.address);
      set  = set_of(page);
      word = word_of(request.address);

      if (!enabled) begin
        disabled_count++;
        return '0;
      end

      way = find_way(page);
      if (way < 0) begin
        if (!in_window(page)) begin
          out_of_window_count++;
          return '0;
        end
        fill(page);
        way = find_way(page);
      end

      lru_way[set] = (way == 0);
      if (request.write) begin
        frame_data[set][way][word] = request.wdata;
        frame_dirty[set][way]      = 1;
        return '0;
      end
      return frame_data[set][way][word];
    endfunction

    // -------------------------------------------------------------------------
    // Capture at an emulation edge: queue decision, effects, return slots
    // -------------------------------------------------------------------------
    function bit [NUM_PORTS-1:0] capture(capture_set_t requests, longint cycle);
      bit [NUM_PORTS-1:0] queued;
      bit                 later_queued;
      bit                 conflict;
      return_entry_t      entry;

      // Queue decision on the tags as they stand, since executed hits of
      // the same edge change no tag
      queued       = '0;
      later_queued = queue_active;
      if (enabled) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (requests[port].valid) begin
            conflict = 0;
            for (int earlier = 0; earlier < port; earlier++) begin
              if (requests[earlier].valid &&
                  bank_of(requests[earlier].address) == bank_of(requests[port].address)) begin
                conflict = 1;
              end
            end
            if (later_queued || conflict || !on_chip(page_of(requests[port].address))) begin
              later_queued = 1;
            end
            queued[port] = later_queued;
          end
        end
      end
      queue_active = later_queued;

      // Effects in request order
      for (int port = 0; port < NUM_PORTS; port++) begin
        entry       = '0;
        entry.cycle = 32'(cycle);
        if (requests[port].valid) begin
          entry.read = !requests[port].write;
          entry.bank = bank_of(requests[port].address);
          entry.data = access(requests[port]);
        end
        returns[port].push_back(entry);
      end
      return queued;
    endfunction

    // Port output at an emulation edge, after that edge's capture
    function return_entry_t return_load(int port, output bit loaded);
      return_entry_t entry;
      if (returns[port].size() > RETURN_EDGES) begin
        loaded = 1;
        return returns[port].pop_front();
      end
      entry  = '0;
      loaded = 0;
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration actions
    // -------------------------------------------------------------------------
    function void config_accepted(config_t settings, longint cycle);
      config_queue.push_back(settings);
      config_accept_cycle.push_back(cycle);
    endfunction

    function void start_action();
      config_t settings;
      settings       = config_queue[0];
      action_started = 1;
      writeback_pending.delete();
      if (settings.window_change || settings.flush) begin
        foreach (frame_valid[set, way]) begin
          if (frame_valid[set][way] && frame_dirty[set][way]) begin
            writeback_pending.push_back(board_address(frame_page[set][way]));
          end
        end
      end
    endfunction

    function bit writeback_expected(bit [39:0] address);
      foreach (writeback_pending[index]) begin
        if (writeback_pending[index] == address) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Compares a WRITEBACK's data with the frame and stores it on the board
    function void writeback_done(bit [39:0] address, link_packet packet);
      longint first_word;
      first_word = longint'(address >> 3);
      foreach (frame_valid[set, way]) begin
        if (frame_valid[set][way] && frame_dirty[set][way] &&
            board_address(frame_page[set][way]) == address) begin
          for (int word = 0; word < PAGE_WORDS; word++) begin
            if (packet.words[word] !== frame_data[set][way][word]) begin
              report_error($sformatf("WRITEBACK %010h word %0d is %016h, expected %016h",
                                     address, word, packet.words[word], frame_data[set][way][word]));
            end
            board[first_word + word] = frame_data[set][way][word];
          end
          frame_dirty[set][way] = 0;
        end
      end
      foreach (writeback_pending[index]) begin
        if (writeback_pending[index] == address) begin
          writeback_pending.delete(index);
          break;
        end
      end
    endfunction

    function void invalidate_all();
      foreach (frame_valid[set, way]) begin
        frame_valid[set][way] = 0;
        frame_dirty[set][way] = 0;
      end
      foreach (lru_way[set]) begin
        lru_way[set] = 0;
      end
    endfunction

    function void finish_action();
      config_t settings;
      settings = config_queue.pop_front();
      void'(config_accept_cycle.pop_front());
      action_started = 0;
      if (settings.window_change) begin
        invalidate_all();
        window_base = settings.base;
        window_size = settings.size;
      end
      if (settings.flush || settings.invalidate) begin
        invalidate_all();
      end
      if (settings.enable_engine) begin
        enabled = 1;
      end
      if (settings.disable_engine) begin
        enabled = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Status counters around the ACK
    // -------------------------------------------------------------------------
    function void count_drop(longint header_cycle);
      dropped_count++;
      drop_cycles.push_back(header_cycle);
    endfunction

    // Called at edge A, before the captures of that edge
    function void ack_loaded(longint cycle);
      ack_load_cycle        = cycle;
      ack_load_seen         = 1;
      window_count_at_ack   = out_of_window_count;
      disabled_count_at_ack = disabled_count;
    endfunction

    // Drops whose header transferred at edge A - 1 or later are counted at
    // edge A or later, so they are not in the ACK
    function int unsigned drops_after_ack();
      int unsigned count;
      count = 0;
      foreach (drop_cycles[index]) begin
        if (drop_cycles[index] >= ack_load_cycle - 1) begin
          count++;
        end
      end
      return count;
    endfunction

    // Checks the ACK just received, then applies its clear at edge A + 1
    function void acknowledge_status(bit [63:0] status, bit clear_counters);
      int unsigned carried;
      if (!ack_load_seen) begin
        report_error("ACK received with no edge seen that loaded it");
        return;
      end
      ack_load_seen = 0;
      carried       = drops_after_ack();
      check_status(status, dropped_count - carried, window_count_at_ack, disabled_count_at_ack);
      while (drop_cycles.size() != 0 && drop_cycles[0] < ack_load_cycle - 1) begin
        void'(drop_cycles.pop_front());
      end
      if (clear_counters) begin
        dropped_count       = carried;
        out_of_window_count = out_of_window_count - window_count_at_ack;
        disabled_count      = disabled_count - disabled_count_at_ack;
      end
    endfunction

    // Checks an ACK's status register against the counts. The counts are
    // kept in full since the last clear or reset, so a flag is expected
    // once its count has passed 65,535.
    function void check_status(bit [63:0] status, int unsigned drops, int unsigned window_accesses,
                               int unsigned disabled_accesses);
      bit [3:1] flags;
      flags = {saturated(disabled_accesses), saturated(window_accesses), saturated(drops)};
      if (status[0] !== enabled) begin
        report_error($sformatf("ACK status enabled bit is %0b, expected %0b", status[0], enabled));
      end
      if (status[3:1] !== flags) begin
        report_error($sformatf("ACK saturation flags 3:1 are %3b, expected %3b (exact counts %0d, %0d, %0d)",
                               status[3:1], flags, drops, window_accesses, disabled_accesses));
      end
      if (status[15:4] !== '0) begin
        report_error($sformatf("ACK status bits 15:4 are %h, expected 0", status[15:4]));
      end
      if (status[31:16] !== saturate16(drops)) begin
        report_error($sformatf("ACK dropped-packet count is %0d, expected %0d",
                               status[31:16], saturate16(drops)));
      end
      if (status[47:32] !== saturate16(window_accesses)) begin
        report_error($sformatf("ACK out-of-window count is %0d, expected %0d",
                               status[47:32], saturate16(window_accesses)));
      end
      if (status[63:48] !== saturate16(disabled_accesses)) begin
        report_error($sformatf("ACK disabled-access count is %0d, expected %0d",
                               status[63:48], saturate16(disabled_accesses)));
      end
    endfunction
  endclass

endpackage
