// ---------------------------------------------------------------------------
// pge_tb.sv : self-checking top-level testbench of the paging engine
// ---------------------------------------------------------------------------
module pge_tb;

  import pge_reference_pkg::*;
  import pge_board_pkg::*;
  import pge_clock_control_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Engine ports
  // ===========================================================================
  logic                        clk            = 1'b0;
  logic                        rst_n          = 1'b0;
  logic [NUM_PORTS-1:0]        emu_valid      = '0;
  logic [NUM_PORTS-1:0]        emu_write      = '0;
  logic [NUM_PORTS-1:0][35:0]  emu_addr       = '0;
  logic [NUM_PORTS-1:0][63:0]  emu_wdata      = '0;
  logic [NUM_PORTS-1:0][63:0]  emu_rdata;
  logic                        link_in_valid  = 1'b0;
  logic [127:0]                link_in_data   = '0;
  logic                        link_in_ready;
  logic                        link_out_valid;
  logic [127:0]                link_out_data;
  logic                        link_out_ready = 1'b0;
  logic                        stall;
  logic                        step_enable    = 1'b0;
  logic [15:0]                 scan_in        = '0;
  logic                        scan_en        = 1'b0;
  logic                        test_mode      = 1'b0;
  logic [15:0]                 scan_out;

  pge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .emu0_valid     (emu_valid[0]),
    .emu0_write     (emu_write[0]),
    .emu0_addr      (emu_addr[0]),
    .emu0_wdata     (emu_wdata[0]),
    .emu0_rdata     (emu_rdata[0]),
    .emu1_valid     (emu_valid[1]),
    .emu1_write     (emu_write[1]),
    .emu1_addr      (emu_addr[1]),
    .emu1_wdata     (emu_wdata[1]),
    .emu1_rdata     (emu_rdata[1]),
    .emu2_valid     (emu_valid[2]),
    .emu2_write     (emu_write[2]),
    .emu2_addr      (emu_addr[2]),
    .emu2_wdata     (emu_wdata[2]),
    .emu2_rdata     (emu_rdata[2]),
    .emu3_valid     (emu_valid[3]),
    .emu3_write     (emu_write[3]),
    .emu3_addr      (emu_addr[3]),
    .emu3_wdata     (emu_wdata[3]),
    .emu3_rdata     (emu_rdata[3]),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .stall          (stall),
    .step_enable    (step_enable),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef enum int {
    GEN_QUEUE,
    GEN_RANDOM,
    GEN_WORKLOAD
  } generator_t;

  pge_reference    model;
  pge_board        board;
  clock_controller controller;
  bench_random     random;
  bench_random     clear_random;

  string           test_name        = "";
  int unsigned     seed             = 1;
  real             period_ns        = 0.943;
  longint          max_cycles       = 120000;
  localparam int   OUTSIDE_WINDOW_CAPTURES = 4100;
  localparam int   OUTSIDE_WINDOW_CYCLES   = 140000;
  bit              trace            = 1'b0;
  event            tick_done;

  // Edges
  longint          cycle            = 0;
  bit              step_previous    = 1'b0;
  bit              rst_edge0        = 1'b0;
  bit              rst_edge1        = 1'b0;
  bit              rst_edge2        = 1'b0;
  bit              logic_in_reset   = 1'b1;
  bit              stall_seen       = 1'b1;
  bit              out_valid_seen   = 1'b0;
  bit [127:0]      out_data_seen    = '0;
  bit              in_ready_seen    = 1'b0;
  int              ack_loads        = 0;
  longint          ack_load_cycle   = 0;
  bit [63:0]       rdata_expected [NUM_PORTS];
  bit              queued_ring [8];
  longint          latency_starts [$];

  // Stimulus
  generator_t      generator        = GEN_QUEUE;
  capture_set_t    stimulus [$];
  capture_set_t    driven           = '0;
  bit              driven_workload  = 1'b0;
  bit              driven_random    = 1'b0;
  bit              driven_distinct  = 1'b0;
  bit [NUM_PORTS-1:0] random_uniform = '0;
  bit [NUM_PORTS-1:0] driven_uniform = '0;
  bit              capture_pending  = 1'b0;
  bit [26:0]       page_pool [$];
  int              valid_percent    = 100;
  int              write_percent    = 50;
  int              same_word_percent = 0;
  int              same_bank_percent = 0;
  bit              distinct_banks   = 1'b0;
  int              workload_step    = 0;

  // Statistics
  longint          captures         = 0;
  longint          requests         = 0;
  int              edges_since_request = 100;
  int              worst_stall_latency = 0;
  int              stall_latency_samples = 0;
  longint          stall_rise_cycle = 0;
  longint          stall_fall_cycle = 0;
  longint          last_request_cycle = 0;
  longint          last_stall_cycles = 0;
  int              worst_hit_latency = 0;
  int              bank_latency [NUM_BANKS];
  bit              bank_port_seen [NUM_BANKS][NUM_PORTS];
  bit              bank_row_seen [NUM_BANKS][FRAME_ROWS];
  longint          window_first_cycle = 0;
  longint          window_last_cycle  = 0;
  real             window_first_ns    = 0.0;
  real             window_last_ns     = 0.0;
  longint          window_accesses    = 0;
  longint          window_edges       = 0;
  longint          conflict_requests  = 0;
  longint          conflict_met       = 0;
  longint          uniform_requests   = 0;
  longint          uniform_met        = 0;

  // Service before each ACK, and the stall edges around its CONFIG
  string           ack_case              = "";
  longint          enabled_request_cycle = 0;
  longint          fetch_captures [$];
  bit              fetch_capture_dirty [$];
  longint          ack_header_cycle      = 0;
  longint          ack_fall_cycle        = 0;
  longint          ack_rise_cycle        = 0;
  bit              ack_before_fall       = 1'b0;
  int              before_fall_acks      = 0;
  int              before_fall_fetches   = 0;
  int              before_fall_writes    = 0;
  bit              keep_returns          = 1'b0;
  bit [63:0]       returned_reads [longint];

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Request helpers
  // ===========================================================================
  // Tags and sets as at 16 banks, for directed pages. At 8 banks sets s and
  // s + 16 fall in one set with distinct tags, so every pair still names two
  // pages. Pages that random traffic draws from come from size_page.
  function automatic bit [26:0] make_page(int tag, int set);
    bit [26:0] page;
    page = {22'(tag), 5'(set)};
    return page;
  endfunction

  // Tag and set in the fields of the bench's bank count
  function automatic bit [26:0] size_page(int tag, int set);
    return (27'(tag) << SET_BITS) | 27'(set);
  endfunction

  function automatic request_t idle_request();
    request_t  request;
    bit [63:0] bits;
    bits            = random.next64();
    request.valid   = 1'b0;
    request.write   = bits[63];
    request.address = bits[35:0];
    request.wdata   = random.next64();
    return request;
  endfunction

  function automatic request_t read_word(bit [26:0] page, int word);
    request_t request;
    request.valid   = 1'b1;
    request.write   = 1'b0;
    request.address = {page, 6'(word), 3'(random.below(8))};
    request.wdata   = random.next64();
    return request;
  endfunction

  function automatic request_t write_word(bit [26:0] page, int word, bit [63:0] data);
    request_t request;
    request.valid   = 1'b1;
    request.write   = 1'b1;
    request.address = {page, 6'(word), 3'(random.below(8))};
    request.wdata   = data;
    return request;
  endfunction

  function automatic int word_in_bank(int bank, int row);
    return (row * NUM_BANKS) + bank;
  endfunction

  function automatic capture_set_t capture_set(request_t port0, request_t port1, request_t port2, request_t port3);
    capture_set_t requests;
    requests[0] = port0;
    requests[1] = port1;
    requests[2] = port2;
    requests[3] = port3;
    return requests;
  endfunction

  task automatic push_set(request_t port0, request_t port1, request_t port2, request_t port3);
    stimulus.push_back(capture_set(port0, port1, port2, port3));
  endtask

  task automatic push_idle(int count);
    repeat (count) begin
      push_set(idle_request(), idle_request(), idle_request(), idle_request());
    end
  endtask

  // Ports whose bank was drawn at random are marked in random_uniform
  function automatic capture_set_t random_requests();
    capture_set_t       requests;
    bit [NUM_BANKS-1:0] banks_used;
    bit [26:0]          page;
    int                 word;
    int                 earlier;
    banks_used     = '0;
    random_uniform = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      requests[port] = idle_request();
      requests[port].valid = random.chance(valid_percent);
      requests[port].write = random.chance(write_percent);
      if (port > 0 && random.chance(same_word_percent)) begin
        earlier = int'(random.below(port));
        requests[port].address = {requests[earlier].address[35:3], 3'(random.below(8))};
      end else begin
        page = page_pool[random.below(page_pool.size())];
        word = int'(random.below(PAGE_WORDS));
        random_uniform[port] = !distinct_banks;
        if (port > 0 && random.chance(same_bank_percent)) begin
          earlier = int'(random.below(port));
          word    = word_in_bank(int'(bank_of(requests[earlier].address)), word / NUM_BANKS);
          random_uniform[port] = 1'b0;
        end
        if (distinct_banks) begin
          while (banks_used[word % NUM_BANKS]) begin
            word = word_in_bank((word + 1) % NUM_BANKS, word / NUM_BANKS);
          end
        end
        requests[port].address = {page, 6'(word), 3'(random.below(8))};
      end
      banks_used[bank_of(requests[port].address)] = 1'b1;
    end
    return requests;
  endfunction

  // Port p takes bank (p x banks / 4 + step) mod banks, so the four ports
  // never meet and each port visits every bank
  function automatic capture_set_t workload_requests();
    capture_set_t requests;
    int           bank;
    int           row;
    bit [26:0]    page;
    for (int port = 0; port < NUM_PORTS; port++) begin
      bank = (port * (NUM_BANKS / NUM_PORTS) + workload_step) % NUM_BANKS;
      row  = int'(random.below(FRAME_ROWS));
      page = page_pool[random.below(page_pool.size())];
      if (random.chance(50)) begin
        requests[port] = write_word(page, word_in_bank(bank, row), random.next64());
      end else begin
        requests[port] = read_word(page, word_in_bank(bank, row));
      end
      if (bank_of(requests[port].address) != bank_t'(bank)) begin
        report_error($sformatf("workload word %0d of bank %0d falls in bank %0d", word_in_bank(bank, row), bank,
                               bank_of(requests[port].address)));
      end
    end
    workload_step++;
    return requests;
  endfunction

  function automatic capture_set_t next_requests(output bit from_workload);
    capture_set_t requests;
    from_workload = 1'b0;
    case (generator)
      GEN_RANDOM: begin
        requests = random_requests();
      end
      GEN_WORKLOAD: begin
        requests      = workload_requests();
        from_workload = 1'b1;
      end
      default: begin
        if (stimulus.size() > 0) begin
          requests = stimulus.pop_front();
        end else begin
          for (int port = 0; port < NUM_PORTS; port++) begin
            requests[port] = idle_request();
          end
        end
      end
    endcase
    return requests;
  endfunction

  // ===========================================================================
  // Per-cycle checks, sampled at the falling edge
  // ===========================================================================
  function automatic void engine_reset();
    model.reset();
    model.board = board.memory;
    board.engine_reset();
    edges_since_request = 100;
    foreach (rdata_expected[port]) begin
      rdata_expected[port] = '0;
    end
    foreach (queued_ring[index]) begin
      queued_ring[index] = 1'b0;
    end
    latency_starts.delete();
    fetch_captures.delete();
    fetch_capture_dirty.delete();
  endfunction

  // Random requests that meet a lower port's request on their bank, in all
  // and among those whose banks were drawn at random
  function automatic void count_bank_conflicts();
    bit met;
    bit met_uniform;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (driven[port].valid) begin
        met         = 1'b0;
        met_uniform = 1'b0;
        for (int earlier = 0; earlier < port; earlier++) begin
          if (driven[earlier].valid && bank_of(driven[earlier].address) == bank_of(driven[port].address)) begin
            met = 1'b1;
            met_uniform |= driven_uniform[earlier];
          end
        end
        conflict_requests++;
        conflict_met += longint'(met);
        if (driven_uniform[port]) begin
          uniform_requests++;
          uniform_met += longint'(met_uniform);
        end
        if (met && driven_distinct) begin
          report_error($sformatf("port %0d meets a lower port on bank %0d in traffic drawn on distinct banks",
                                 port, bank_of(driven[port].address)));
        end
      end
    end
  endfunction

  function automatic void capture_edge(bit stall_now);
    bit [NUM_PORTS-1:0] queued;
    int                 valid_count;
    int                 fetches_before;
    valid_count = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      valid_count += int'(driven[port].valid);
    end
    captures++;
    requests           += valid_count;
    capture_pending     = 1'b0;
    edges_since_request = (valid_count > 0) ? 0 : edges_since_request + 1;
    if (valid_count > 0) begin
      last_request_cycle = cycle;
    end
    if (valid_count > 0 && model.enabled) begin
      enabled_request_cycle = cycle;
    end

    if (driven_random) begin
      count_bank_conflicts();
    end

    fetches_before = model.expected_fetches.size();
    queued = model.capture(driven, cycle);
    queued_ring[cycle % 8] = (queued != '0);
    for (int index = fetches_before; index < model.expected_fetches.size(); index++) begin
      model.expected_fetches[index].capture_cycle = cycle;
      fetch_captures.push_back(cycle);
      fetch_capture_dirty.push_back(model.expected_fetches[index].opcode == OP_WRITE);
    end
    if (queued != '0 && !stall_now) begin
      latency_starts.push_back(cycle);
    end

    if (driven_workload) begin
      if (window_first_cycle == 0) begin
        window_first_cycle = cycle;
        window_first_ns    = $realtime;
      end
      window_last_cycle = cycle;
      window_last_ns    = $realtime;
      window_edges++;
      window_accesses += valid_count;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (driven[port].valid) begin
          bank_port_seen[bank_of(driven[port].address)][port] = 1'b1;
          bank_row_seen[bank_of(driven[port].address)][word_of(driven[port].address) / NUM_BANKS] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void load_returns();
    return_entry_t entry;
    bit            loaded;
    int            latency;
    for (int port = 0; port < NUM_PORTS; port++) begin
      entry = model.return_load(port, loaded);
      rdata_expected[port] = entry.data;
      if (keep_returns && loaded && entry.read) begin
        returned_reads[longint'(entry.cycle) * NUM_PORTS + port] = emu_rdata[port];
      end
      if (loaded && entry.read && window_first_cycle != 0 &&
          longint'(entry.cycle) >= window_first_cycle && longint'(entry.cycle) <= window_last_cycle) begin
        latency = int'(cycle - longint'(entry.cycle));
        if (latency > bank_latency[entry.bank]) begin
          bank_latency[entry.bank] = latency;
        end
        if (latency > worst_hit_latency) begin
          worst_hit_latency = latency;
        end
      end
    end
  endfunction

  function automatic void check_stall(bit stall_now);
    bit rose;
    bit fell;
    bit reason;
    int latency;
    rose = stall_now && !stall_seen;
    fell = !stall_now && stall_seen;

    if (!stall_now && !model.enabled) begin
      report_error("stall is low while the engine is disabled");
    end

    if (fell) begin
      if (model.config_queue.size() > 0 && model.config_accept_cycle[0] <= cycle - 3) begin
        report_error("stall fell with a CONFIG not yet acknowledged");
      end
      if (board.fetch_pending) begin
        report_error($sformatf("stall fell with the fetch of %010h outstanding", board.fetch_address));
      end
      if (model.expected_fetches.size() > 0) begin
        report_error($sformatf("stall fell before the fetch of %010h was sent",
                               model.expected_fetches[0].fetch_address));
      end
      model.queue_active = 1'b0;
      last_stall_cycles  = cycle - stall_rise_cycle;
      stall_fall_cycle   = cycle;
    end

    if (rose) begin
      stall_rise_cycle = cycle;
      reason = !model.enabled || model.config_queue.size() > 0;
      for (int back = 1; back <= 3; back++) begin
        reason |= queued_ring[(cycle - back) % 8];
      end
      if (!reason) begin
        report_error("stall rose with no queued request and no CONFIG");
      end
      if (generator == GEN_WORKLOAD) begin
        report_error("stall rose in the sustained hit window");
      end
      foreach (latency_starts[index]) begin
        latency = int'(cycle - latency_starts[index]);
        stall_latency_samples++;
        if (latency > worst_stall_latency) begin
          worst_stall_latency = latency;
        end
      end
      latency_starts.delete();
    end

    if (!stall_now && queued_ring[(cycle - 3) % 8]) begin
      report_error($sformatf("stall still low three edges after a queued request (capture at %0d)", cycle - 3));
      latency_starts.delete();
    end
  endfunction

  // Every request captured before an ACK is loaded (up to s + 3 of the
  // stall, s the edge at which it rose) is served under the configuration
  // that the CONFIG replaces: its fetch has been sent and filled, and a hit
  // has left the pipeline, which writes its slot at capture + 6.
  function automatic void check_ack_edge(longint edge_a);
    string      name;
    string      kind;
    link_packet fetch;
    bit         fetch_needed;
    bit         write_needed;
    if (model.config_queue.size() == 0) begin
      return;
    end
    name             = (ack_case == "") ? "" : {ack_case, ": "};
    ack_header_cycle = model.config_accept_cycle[0];
    ack_fall_cycle   = stall_fall_cycle;
    ack_rise_cycle   = stall_rise_cycle;
    ack_before_fall  = stall_fall_cycle == ack_header_cycle + 1 && stall_rise_cycle > stall_fall_cycle;

    if (model.expected_fetches.size() != 0) begin
      fetch = model.expected_fetches[0];
      kind  = "READ";
      if (fetch.opcode == OP_WRITE) begin
        kind = "WRITE";
      end
      report_error($sformatf("%sACK loaded at edge %0d (s + %0d) before the %s of %010h that the request captured at s + %0d needs",
                             name, edge_a, edge_a - stall_rise_cycle, kind, fetch.fetch_address,
                             fetch.capture_cycle - stall_rise_cycle));
    end else if (board.fetch_pending) begin
      report_error($sformatf("%sACK loaded at edge %0d (s + %0d) before the FILL of %010h ended", name, edge_a,
                             edge_a - stall_rise_cycle, board.fetch_address));
    end
    if (enabled_request_cycle > edge_a - 7) begin
      report_error($sformatf("%sACK loaded at edge %0d (s + %0d) while the request captured at s + %0d was still in the hit pipeline",
                             name, edge_a, edge_a - stall_rise_cycle, enabled_request_cycle - stall_rise_cycle));
    end

    // Stalls whose CONFIG header came one edge before the fall, and those
    // among them in which requests captured at s + 1 to s + 3 needed a fetch
    fetch_needed = 1'b0;
    write_needed = 1'b0;
    foreach (fetch_captures[index]) begin
      if (fetch_captures[index] > stall_rise_cycle && fetch_captures[index] <= stall_rise_cycle + 3) begin
        fetch_needed = 1'b1;
        write_needed |= fetch_capture_dirty[index];
      end
    end
    fetch_captures.delete();
    fetch_capture_dirty.delete();
    if (ack_before_fall) begin
      before_fall_acks++;
      before_fall_fetches += int'(fetch_needed);
      before_fall_writes  += int'(write_needed);
    end
  endfunction

  function automatic void cycle_tick();
    bit emulation_edge;
    bit in_reset;
    bit reset_next;
    bit out_taken;
    bit in_taken;
    bit stall_now;
    bit capture_next;
    bit disabled_free;
    bit from_workload;
    bit stall_before;
    bit ack_on_output;

    cycle++;
    current_cycle   = cycle;
    current_time_ns = $realtime;

    // Edge just passed
    emulation_edge = step_previous;
    step_previous  = step_enable;
    rst_edge2      = rst_edge1;
    rst_edge1      = rst_edge0;
    rst_edge0      = rst_n;
    // In test mode the logic takes rst_n directly, around the synchronizer
    in_reset       = test_mode ? !rst_edge0 : !rst_edge2;
    reset_next     = test_mode ? !rst_n : !rst_edge1;
    stall_now      = stall;
    stall_before   = stall_seen;

    // Link beats at this edge
    out_taken = out_valid_seen && link_out_ready;
    in_taken  = link_in_valid && in_ready_seen;
    if (trace && cycle > 3) begin
      if (out_taken) begin
        $display("trace %0d: out %032h%s", cycle, out_data_seen, in_reset ? " (lost)" : "");
      end
      if (in_taken) begin
        $display("trace %0d: in  %032h%s", cycle, link_in_data, in_reset ? " (lost)" : "");
      end
      if (stall !== stall_seen) begin
        $display("trace %0d: stall %0b", cycle, stall);
      end
      if (emulation_edge && !in_reset) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (driven[port].valid) begin
            $display("trace %0d: port %0d %s %09h %016h", cycle, port, driven[port].write ? "write" : "read ",
                     driven[port].address, driven[port].wdata);
          end
        end
      end
    end
    if (cycle > 3) begin
      if (out_taken && !in_reset) begin
        board.outbound_beat(cycle, out_data_seen);
      end else if (out_taken && !logic_in_reset && !board.receiving && out_data_seen[127:124] == OP_ACK) begin
        // An ACK transfers at the edge at which the logic enters reset
        board.outbound_beat(cycle, out_data_seen);
      end
      if (in_taken) begin
        board.inbound_taken(cycle, in_reset);
      end
    end

    // Reset entry
    if (in_reset && !logic_in_reset) begin
      engine_reset();
    end
    logic_in_reset = in_reset;

    // ACK header loaded at this edge (edge A), before this edge's captures
    ack_on_output = !in_reset && link_out_valid === 1'b1 && !board.receiving &&
                    link_out_data[127:124] == OP_ACK;
    if (ack_on_output && (!out_valid_seen || out_taken)) begin
      ack_loads++;
      ack_load_cycle = cycle;
      check_ack_edge(cycle);
      model.ack_loaded(cycle);
    end
    board.ack_on_output = ack_on_output;

    // Captures and port outputs
    if (emulation_edge && !in_reset) begin
      capture_edge(stall_now);
      load_returns();
    end else if (!in_reset) begin
      queued_ring[cycle % 8] = 1'b0;
    end

    // Outputs after this edge
    if (cycle > 3) begin
      if (in_reset) begin
        if (stall !== 1'b1) begin
          report_error("stall is not high in reset");
        end
        if (link_in_ready !== 1'b0) begin
          report_error("link_in_ready is high in reset");
        end
        if (link_out_valid !== 1'b0) begin
          report_error("link_out_valid is high in reset");
        end
      end else if (!reset_next) begin
        if (link_in_ready !== 1'b1) begin
          report_error("link_in_ready is low out of reset");
        end
        check_stall(stall_now);
        if (out_valid_seen && !out_taken) begin
          if (link_out_valid !== 1'b1) begin
            report_error("link_out_valid fell before its beat was taken");
          end else if (link_out_data !== out_data_seen) begin
            report_error("link_out_data changed before its beat was taken");
          end
        end
      end
      if (!reset_next || in_reset) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (emu_rdata[port] !== rdata_expected[port]) begin
            report_error($sformatf("emu%0d_rdata is %016h, expected %016h", port, emu_rdata[port],
                                   rdata_expected[port]));
          end
        end
      end
    end
    stall_seen     = stall_now;
    out_valid_seen = link_out_valid;
    out_data_seen  = link_out_data;
    in_ready_seen  = link_in_ready;

    // Board and controller
    board.tick(cycle);
    disabled_free = controller.free_while_disabled && !model.enabled && model.config_queue.size() == 0 &&
                    !board.config_in_flight();
    step_enable    = controller.next_step(stall_now, stall_before, disabled_free);

    // Ports for the next edge
    capture_next = step_previous && !reset_next;
    capture_pending = 1'b0;
    if (capture_next) begin
      driven          = next_requests(from_workload);
      driven_workload = from_workload;
      driven_random   = (generator == GEN_RANDOM);
      driven_distinct = driven_random && distinct_banks;
      driven_uniform  = driven_random ? random_uniform : '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        capture_pending |= driven[port].valid;
      end
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        driven[port]       = idle_request();
        driven[port].valid = random.chance(50);
      end
      driven_workload = 1'b0;
      driven_random   = 1'b0;
      driven_distinct = 1'b0;
      driven_uniform  = '0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      emu_valid[port] = driven[port].valid;
      emu_write[port] = driven[port].write;
      emu_addr[port]  = driven[port].address;
      emu_wdata[port] = driven[port].wdata;
    end

    // Link for the next edge
    link_out_ready = board.ready_next();
    board.drive_next();
    link_in_valid  = board.in_valid;
    link_in_data   = board.in_data;

    // Watchdog
    if (cycle > max_cycles) begin
      report_error($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    end
    if (error_count >= 20 || cycle > max_cycles) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    if (model != null) begin
      cycle_tick();
      ->tick_done;
    end
  end

  // ===========================================================================
  // Waiting
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(tick_done);
    end
  endtask

  task automatic wait_captures(int count);
    longint target;
    longint limit;
    target = captures + count;
    limit  = cycle + 100 * count + 20000;
    while (captures < target) begin
      @(tick_done);
      if (cycle > limit) begin
        report_error($sformatf("time-out waiting for %0d captures", count));
        return;
      end
    end
  endtask

  function automatic string busy_reason();
    if (logic_in_reset) begin
      return "engine in reset";
    end
    if (generator != GEN_QUEUE || stimulus.size() != 0 || capture_pending) begin
      return "stimulus not finished";
    end
    if (model.config_queue.size() != 0 || board.config_in_flight()) begin
      return "CONFIG without ACK";
    end
    if (model.expected_fetches.size() != 0) begin
      return $sformatf("%0d expected fetches not sent, first %010h", model.expected_fetches.size(),
                       model.expected_fetches[0].fetch_address);
    end
    if (!board.idle()) begin
      return "link traffic in progress";
    end
    if (model.enabled && stall_seen) begin
      return "stall high";
    end
    if (edges_since_request < 8 && (model.enabled || controller.free_while_disabled)) begin
      return "read data not yet returned";
    end
    return "";
  endfunction

  task automatic wait_quiet(int timeout = 30000);
    int waited;
    waited = 0;
    while (busy_reason() != "") begin
      @(tick_done);
      waited++;
      if (waited > timeout) begin
        report_error($sformatf("time-out waiting for a quiet engine: %s", busy_reason()));
        return;
      end
    end
  endtask

  task automatic wait_link_started(int timeout = 2000);
    int waited;
    waited = 0;
    while (!board.link_started) begin
      @(tick_done);
      waited++;
      if (waited > timeout) begin
        report_error("time-out waiting for the link to start");
        return;
      end
    end
  endtask

  task automatic wait_fetch_pending(int timeout = 5000);
    int waited;
    waited = 0;
    while (!board.fetch_pending) begin
      @(tick_done);
      waited++;
      if (waited > timeout) begin
        report_error("time-out waiting for a fetch");
        return;
      end
    end
  endtask

  // Capture cycles of the first and last request still in the stimulus
  task automatic wait_stimulus_done(output longint first, output longint last);
    longint start;
    int     waited;
    start  = last_request_cycle;
    first  = 0;
    waited = 0;
    while (stimulus.size() != 0 || capture_pending) begin
      @(tick_done);
      if (first == 0 && last_request_cycle != start) begin
        first = last_request_cycle;
      end
      if (++waited > 20000) begin
        report_error("time-out waiting for the stimulus to be captured");
        break;
      end
    end
    last = last_request_cycle;
  endtask

  task automatic wait_inbound(int kind, string name);
    int waited;
    waited = 0;
    while (!(board.in_current != null && board.in_current.kind == kind)) begin
      @(tick_done);
      if (++waited > 5000) begin
        report_error($sformatf("time-out waiting for the board's %s", name));
        return;
      end
    end
  endtask

  task automatic phase(string name);
    $display("pge_tb: cycle %0d: %s", cycle, name);
  endtask

  // ===========================================================================
  // Engine control
  // ===========================================================================
  function automatic config_t no_action();
    config_t settings;
    settings = '0;
    return settings;
  endfunction

  function automatic config_t window_setting(bit [30:0] base, bit [26:0] size);
    config_t settings;
    settings               = '0;
    settings.window_change = 1'b1;
    settings.base          = base;
    settings.size          = size;
    return settings;
  endfunction

  // A disabled engine is held still first, so the counts in the ACK are exact
  task automatic send_config(config_t settings, bit wait_ack = 1'b1);
    int  acks_before;
    int  waited;
    bit  held;
    held = 1'b0;
    if (!model.enabled) begin
      controller.hold = 1'b1;
      held            = 1'b1;
      wait_cycles(12);
    end
    acks_before = board.acks_seen;
    board.push_config(settings, 1'b0);
    if (wait_ack) begin
      waited = 0;
      while (board.acks_seen == acks_before) begin
        @(tick_done);
        waited++;
        if (waited > 30000) begin
          report_error("time-out waiting for an ACK");
          break;
        end
      end
    end
    if (held) begin
      controller.hold = 1'b0;
    end
  endtask

  task automatic status_read();
    wait_quiet();
    send_config(no_action());
    wait_quiet();
  endtask

  task automatic flush_engine();
    config_t settings;
    settings       = '0;
    settings.flush = 1'b1;
    send_config(settings);
    wait_quiet();
  endtask

  // Reset alone, with an access on every port and a packet on the link in
  // the first cycle after reset
  task automatic reset_engine(int low_cycles, bit first_access = 1'b0);
    generator_t saved;
    saved = generator;
    rst_n = 1'b0;
    wait_cycles(((low_cycles < 3) ? 3 : low_cycles) - 1);
    generator = GEN_QUEUE;
    stimulus.delete();
    if (first_access) begin
      phase("requests on every port from the first edge after reset");
      for (int index = 0; index < 3; index++) begin
        stimulus.push_back(random_first_access());
      end
      controller.force_step = 1'b1;
    end
    board.push_stray_fill(40'h00_0000_0200 * random.below(4096));
    wait_cycles(1);
    rst_n = 1'b1;
    wait_cycles(8);
    controller.force_step = 1'b0;
    stimulus.delete();
    generator = saved;
  endtask

  function automatic capture_set_t random_first_access();
    capture_set_t requests;
    for (int port = 0; port < NUM_PORTS; port++) begin
      requests[port]       = idle_request();
      requests[port].valid = 1'b1;
    end
    return requests;
  endfunction

  task automatic bring_up(bit [30:0] base, bit [26:0] size);
    config_t settings;
    wait_link_started();
    settings               = window_setting(base, size);
    settings.enable_engine = 1'b1;
    send_config(settings);
    wait_quiet();
  endtask

  task automatic start_engine(bit [30:0] base, bit [26:0] size);
    reset_engine(4);
    bring_up(base, size);
  endtask

  // ===========================================================================
  // Clear counters
  // ===========================================================================
  function automatic config_t clearing(config_t settings);
    settings.clear_counters = 1'b1;
    return settings;
  endfunction

  // Single-beat headers, one an edge when the board leaves no gaps
  task automatic push_unknowns(int count);
    bit [31:0] opcodes;
    opcodes = 32'hEDCB_A760;
    for (int index = 0; index < count; index++) begin
      board.push_unknown(opcodes[4 * (index % 8) +: 4]);
    end
  endtask

  task automatic wait_acks(int target, int timeout = 100000);
    int waited;
    waited = 0;
    while (board.acks_seen < target) begin
      @(tick_done);
      if (++waited > timeout) begin
        report_error($sformatf("time-out waiting for ACK %0d", target));
        return;
      end
    end
  endtask

  task automatic wait_config_header(longint after);
    int waited;
    waited = 0;
    while (board.last_config_cycle <= after) begin
      @(tick_done);
      if (++waited > 5000) begin
        report_error("time-out waiting for a CONFIG header to transfer");
        return;
      end
    end
  endtask

  function automatic int unknowns_between(longint first, longint last);
    int count;
    count = 0;
    foreach (board.unknown_cycles[index]) begin
      if (board.unknown_cycles[index] >= first && board.unknown_cycles[index] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_unknown_edges(string name, longint first, longint last);
    for (longint edge_cycle = first; edge_cycle <= last; edge_cycle++) begin
      if (unknowns_between(edge_cycle, edge_cycle) != 1) begin
        report_error($sformatf("%s: no unknown header transferred at edge A %s %0d", name,
                               (edge_cycle < ack_load_cycle) ? "-" : "+",
                               (edge_cycle < ack_load_cycle) ? ack_load_cycle - edge_cycle
                                                              : edge_cycle - ack_load_cycle));
      end
    end
  endfunction

  // Edges from a clearing status read's header to its edge A, on a quiet
  // engine with no back-pressure and unknown headers behind the CONFIG
  task automatic measure_ack_distance(output int distance);
    int acks;
    wait_quiet();
    acks = board.acks_seen;
    board.push_config(clearing(no_action()), 1'b0);
    push_unknowns(40);
    wait_acks(acks + 1);
    distance = int'(ack_load_cycle - board.last_config_cycle);
    $display("pge_tb: edge A falls %0d edges after the CONFIG header", distance);
    if (distance < 3) begin
      report_error($sformatf("edge A only %0d edges after the CONFIG header", distance));
    end
    wait_quiet();
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================
  task automatic report_workload();
    real gbps;
    gbps = (window_edges > 0) ? 64.0 * real'(window_accesses) / (real'(window_edges) * period_ns) : 0.0;
    $display("FIGURE hit_gbps %0.2f", gbps);
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    $display("FIGURE stall_latency_cycles %0d", worst_stall_latency);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      $display("FIGURE hit_latency_bank%0d_cycles %0d", bank, bank_latency[bank]);
    end
    $display("FIGURE workload_start_ns %0.3f", window_first_ns);
    $display("FIGURE workload_end_ns %0.3f", window_last_ns);
    $display("workload: %0d accesses in %0d emulation edges, %0d queued requests timed for the stall",
             window_accesses, window_edges, stall_latency_samples);

    if (window_accesses != 4 * window_edges) begin
      report_error("the sustained window did not issue four accesses per edge");
    end
    if (worst_hit_latency != RETURN_EDGES) begin
      report_error($sformatf("worst hit latency %0d cycles, expected %0d", worst_hit_latency, RETURN_EDGES));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_latency[bank] != RETURN_EDGES) begin
        report_error($sformatf("bank %0d hit latency %0d cycles, expected %0d", bank, bank_latency[bank],
                               RETURN_EDGES));
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (!bank_port_seen[bank][port]) begin
          report_error($sformatf("port %0d never reached bank %0d in the window", port, bank));
        end
      end
      for (int row = 0; row < FRAME_ROWS; row++) begin
        if (!bank_row_seen[bank][row]) begin
          report_error($sformatf("row %0d of a frame in bank %0d never reached in the window", row, bank));
        end
      end
    end
    if (stall_latency_samples == 0 || worst_stall_latency > 3) begin
      report_error($sformatf("stall latency %0d cycles over %0d samples, expected at most 3",
                             worst_stall_latency, stall_latency_samples));
    end
  endtask

  task automatic report_bank_conflicts();
    real all_percent;
    real uniform_percent;
    if (conflict_requests == 0 || uniform_requests == 0) begin
      report_error($sformatf("bank conflicts counted over %0d random requests, %0d of them on random banks",
                             conflict_requests, uniform_requests));
      return;
    end
    all_percent     = 100.0 * real'(conflict_met) / real'(conflict_requests);
    uniform_percent = 100.0 * real'(uniform_met) / real'(uniform_requests);
    $display("FIGURE bank_conflict_pct %0.2f", all_percent);
    $display("FIGURE bank_conflict_uniform_pct %0.2f", uniform_percent);
    $display("random: %0d banks, %0d of %0d requests meet a lower port on their bank, %0d of %0d on random banks",
             NUM_BANKS, conflict_met, conflict_requests, uniform_met, uniform_requests);
  endtask

  // ===========================================================================
  // Test: sustained workload
  // ===========================================================================
  task automatic test_workload();
    bit [26:0] pages [$];
    board.latency              = 8;
    board.ready_low_percent    = 10;
    controller.skip_percent    = 10;
    start_engine(31'h0002_0000, 27'd4096);

    // Two pages in every set, four misses a cycle
    phase("Two pages in every set, four misses a cycle");
    for (int index = 0; index < 2 * NUM_SETS; index++) begin
      pages.push_back(size_page((index < NUM_SETS) ? 3 : 7, index % NUM_SETS));
    end
    for (int index = 0; index < 2 * NUM_SETS; index += 4) begin
      push_set(read_word(pages[index], 0), read_word(pages[index + 1], 1), read_word(pages[index + 2], 2),
               read_word(pages[index + 3], 3));
    end
    wait_quiet();

    // Steady hits
    phase("Steady hits");
    controller.skip_percent = 0;
    board.ready_low_percent = 0;
    page_pool               = pages;
    generator               = GEN_WORKLOAD;
    wait_captures(2000);
    generator = GEN_QUEUE;
    wait_quiet();
    report_workload();

    flush_engine();
    status_read();
  endtask

  // ===========================================================================
  // Test: clean and dirty misses, competing pages
  // ===========================================================================
  task automatic test_miss();
    bit [26:0]     page_a;
    bit [26:0]     page_b;
    bit [26:0]     page_c;
    bit [63:0]     data;
    fetch_record_t record;
    int            clean_cycles;
    int            dirty_cycles;
    longint        clean_stall;
    longint        dirty_stall;
    int            logged;

    board.latency = 12;
    start_engine(31'h0000_4000, 27'd2048);
    page_a = make_page(1, 5);
    page_b = make_page(2, 5);
    page_c = make_page(3, 5);

    // Clean miss
    phase("Clean miss");
    logged = board.fetch_log.size();
    push_set(read_word(page_a, 9), idle_request(), idle_request(), idle_request());
    wait_quiet();
    record       = board.fetch_log[logged];
    clean_cycles = int'(record.last_data_cycle - record.request_cycle) + 1;
    clean_stall  = last_stall_cycles;
    if (board.fetch_log.size() != logged + 1 || record.dirty) begin
      report_error("the first miss did not give one READ");
    end

    // One way valid and dirty while the other way fills
    // Case T8: a hit write to A, misses on B and C in its set, then A read back
    phase("One way valid and dirty while the other way fills");
    data = random.next64();
    push_set(write_word(page_a, 9, data), write_word(page_a, 22, ~data), idle_request(), idle_request());
    push_idle(2);
    push_set(idle_request(), read_word(page_b, 3), idle_request(), idle_request());
    wait_quiet();
    push_set(read_word(page_a, 9), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), idle_request(), read_word(page_a, 22), idle_request());
    push_set(idle_request(), idle_request(), idle_request(), read_word(page_b, 3));
    wait_quiet();

    // Dirty miss: page_c evicts page_a, the least recently used
    phase("Dirty miss: page_c evicts page_a, the least recently used");
    logged = board.fetch_log.size();
    push_set(read_word(page_c, 0), idle_request(), idle_request(), idle_request());
    wait_quiet();
    record       = board.fetch_log[logged];
    dirty_cycles = int'(record.last_data_cycle - record.request_cycle) + 1;
    dirty_stall  = last_stall_cycles;
    if (board.fetch_log.size() != logged + 1 || !record.dirty) begin
      report_error("the dirty miss did not give one WRITE");
    end

    $display("FIGURE board_latency_cycles %0d", board.latency);
    $display("FIGURE clean_miss_cycles %0d", clean_cycles);
    $display("FIGURE dirty_miss_cycles %0d", dirty_cycles);
    $display("FIGURE clean_miss_stall_cycles %0d", clean_stall);
    $display("FIGURE dirty_miss_stall_cycles %0d", dirty_stall);
    if (clean_cycles != PAGE_BEATS + board.latency) begin
      report_error($sformatf("clean miss took %0d cycles, expected %0d", clean_cycles, PAGE_BEATS + board.latency));
    end
    if (dirty_cycles != 2 * PAGE_BEATS + board.latency) begin
      report_error($sformatf("dirty miss took %0d cycles, expected %0d", dirty_cycles,
                             2 * PAGE_BEATS + board.latency));
    end

    // Both pages of set 5 after the fill
    phase("Both pages of set 5 after the fill");
    push_set(read_word(page_a, 9), idle_request(), idle_request(), idle_request());
    push_set(read_word(page_b, 3), read_word(page_c, 0), idle_request(), idle_request());
    wait_quiet();

    // Misses on all four ports at once
    phase("Misses on all four ports at once");
    push_set(write_word(make_page(4, 10), 0, random.next64()), read_word(make_page(4, 11), 1),
             write_word(make_page(4, 12), 2, random.next64()), read_word(make_page(4, 13), 3));
    wait_quiet();

    // Misses in consecutive cycles, up to the last edge before the stop
    phase("Misses in consecutive cycles, up to the last edge before the stop");
    controller.late_stop = 1'b1;
    for (int index = 0; index < 4; index++) begin
      push_set(read_word(make_page(5 + index, 14 + index), 4),
               write_word(make_page(5 + index, 18 + index), 5, random.next64()),
               read_word(make_page(4, 10 + index), 6 + index),
               write_word(make_page(6 + index, 22 + index), 12, random.next64()));
    end
    wait_quiet();
    for (int index = 0; index < 4; index++) begin
      push_set(read_word(make_page(9, 10 + index), 4), read_word(make_page(9, 14 + index), 5),
               write_word(make_page(10, 10 + index), 6, random.next64()),
               read_word(make_page(11, 14 + index), 7));
    end
    wait_quiet();
    controller.late_stop = 1'b0;

    // Three pages competing for one set
    phase("Three pages competing for one set");
    for (int round = 0; round < 6; round++) begin
      push_set(write_word(make_page(1, 20), round, random.next64()), read_word(make_page(2, 20), 16 + round),
               write_word(make_page(3, 20), 32 + round, random.next64()), read_word(make_page(1, 20), 48 + round));
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      push_set(read_word(make_page(1, 20), round), read_word(make_page(2, 20), 16 + round),
               read_word(make_page(3, 20), 32 + round), idle_request());
    end
    wait_quiet();

    // Misses under back-pressure and board gaps
    phase("Misses under back-pressure and board gaps");
    board.ready_low_percent = 30;
    board.gap_percent       = 20;
    board.latency_spread    = 10;
    controller.skip_percent = 20;
    page_pool.delete();
    for (int index = 0; index < 4; index++) begin
      page_pool.push_back(size_page(12 + index, 7));
      page_pool.push_back(size_page(12 + index, 8));
      page_pool.push_back(size_page(12 + index, 9));
    end
    valid_percent     = 30;
    write_percent     = 50;
    same_word_percent = 0;
    same_bank_percent = 0;
    generator         = GEN_RANDOM;
    wait_captures(100);
    generator = GEN_QUEUE;
    wait_quiet();

    flush_engine();
    status_read();
  endtask

  // ===========================================================================
  // Test: requests that meet on one word or one bank
  // ===========================================================================
  task automatic test_conflict();
    bit [26:0] pages [4];
    bit [26:0] other;
    bit [26:0] third;
    board.latency           = 6;
    controller.skip_percent = 15;
    start_engine(31'h0001_0000, 27'd1024);
    for (int index = 0; index < 4; index++) begin
      pages[index] = size_page(2, index + 1);
    end
    other = size_page(5, 1);
    third = size_page(6, 1);

    push_set(read_word(pages[0], 0), read_word(pages[1], 1), read_word(pages[2], 2), read_word(pages[3], 3));
    push_set(read_word(other, 4), idle_request(), idle_request(), idle_request());
    wait_quiet();

    // Four writes to one word: the highest port stays
    phase("Four writes to one word: the highest port stays");
    push_set(write_word(pages[0], 7, random.next64()), write_word(pages[0], 7, random.next64()),
             write_word(pages[0], 7, random.next64()), write_word(pages[0], 7, random.next64()));
    push_set(idle_request(), idle_request(), read_word(pages[0], 7), idle_request());

    // Reads and writes mixed on one word
    // Case T6: port 0 writes A and port 1 reads A in one cycle
    phase("Reads and writes mixed on one word");
    push_set(write_word(pages[1], 33, random.next64()), read_word(pages[1], 33),
             write_word(pages[1], 33, random.next64()), read_word(pages[1], 33));
    push_set(read_word(pages[1], 33), write_word(pages[1], 33, random.next64()), read_word(pages[1], 33),
             idle_request());
    push_set(read_word(pages[1], 33), idle_request(), idle_request(), write_word(pages[1], 33, random.next64()));

    // One bank, different pages and rows
    phase("One bank, different pages and rows");
    push_set(read_word(pages[0], word_in_bank(5, 0)), write_word(pages[1], word_in_bank(5, 1), random.next64()),
             read_word(pages[2], word_in_bank(5, 2)), read_word(pages[3], word_in_bank(5, 3)));
    push_set(read_word(pages[2], word_in_bank(5, 2)), idle_request(), idle_request(),
             read_word(pages[1], word_in_bank(5, 1)));

    // Two pairs on two banks
    phase("Two pairs on two banks");
    push_set(read_word(pages[0], word_in_bank(2, 0)), write_word(pages[3], word_in_bank(2, 1), random.next64()),
             write_word(pages[1], word_in_bank(NUM_BANKS / 2 + 1, 2), random.next64()),
             read_word(pages[2], word_in_bank(NUM_BANKS / 2 + 1, 3)));

    // A word written and read back in the following cycles
    phase("A word written and read back in the following cycles");
    push_set(write_word(pages[2], 17, random.next64()), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), read_word(pages[2], 17), idle_request(), idle_request());
    push_set(idle_request(), idle_request(), read_word(pages[2], 17), write_word(pages[2], 17, random.next64()));
    push_set(read_word(pages[2], 17), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), write_word(pages[2], 17, random.next64()), idle_request(), idle_request());
    push_set(idle_request(), idle_request(), idle_request(), read_word(pages[2], 17));
    wait_quiet();

    // Hits on both ways of one set in one cycle: the higher port is used last
    phase("Hits on both ways of one set in one cycle: the higher port is used last");
    push_set(read_word(pages[0], 0), read_word(other, 1), idle_request(), idle_request());
    wait_quiet();
    push_set(read_word(third, 2), idle_request(), idle_request(), idle_request());
    wait_quiet();
    push_set(write_word(third, 3, random.next64()), read_word(other, 5), idle_request(), idle_request());
    wait_quiet();
    push_set(read_word(pages[0], 6), idle_request(), idle_request(), idle_request());
    wait_quiet();

    // Random meetings
    phase("Random meetings");
    board.ready_low_percent = 30;
    board.gap_percent       = 20;
    controller.skip_percent = 20;
    page_pool.delete();
    for (int index = 0; index < 4; index++) begin
      page_pool.push_back(pages[index]);
    end
    page_pool.push_back(other);
    page_pool.push_back(third);
    valid_percent     = 85;
    write_percent     = 50;
    same_word_percent = 30;
    same_bank_percent = 30;
    generator         = GEN_RANDOM;
    wait_captures(300);
    generator = GEN_QUEUE;
    wait_quiet();

    flush_engine();
    status_read();
  endtask

  // ===========================================================================
  // Test: configuration actions, window, stray packets, status
  // ===========================================================================
  task automatic writes_then_config(config_t settings, int lead_captures);
    bit [26:0] pages [$];
    model.on_chip_pages(pages);
    if (pages.size() == 0) begin
      pages.push_back(27'd2);
    end
    page_pool         = pages;
    valid_percent     = 100;
    write_percent     = 100;
    same_word_percent = 0;
    same_bank_percent = 0;
    distinct_banks    = 1'b1;
    controller.late_stop = 1'b1;
    generator         = GEN_RANDOM;
    wait_captures(lead_captures);
    send_config(settings);
    generator         = GEN_QUEUE;
    distinct_banks    = 1'b0;
    controller.late_stop = 1'b0;
    wait_quiet();
  endtask

  task automatic read_back(bit [26:0] pages [$]);
    foreach (pages[index]) begin
      push_set(read_word(pages[index], 0), read_word(pages[index], 17), read_word(pages[index], 34),
               read_word(pages[index], 63));
    end
    wait_quiet();
  endtask

  // Drops, out-of-window and disabled accesses, with the engine left enabled
  task automatic raise_counts(bit [26:0] pages [$]);
    config_t   settings;
    bit [26:0] outside;
    outside = model.window_size + 27'd5;
    board.push_unknown(4'hA);
    board.push_unknown(4'h0);
    board.push_stray_fill(model.board_address(outside));
    push_set(read_word(outside, 1), idle_request(), write_word(outside, 2, random.next64()), idle_request());
    wait_quiet();
    settings                = '0;
    settings.disable_engine = 1'b1;
    send_config(settings);
    controller.free_while_disabled = 1'b1;
    push_set(read_word(pages[0], 3), read_word(pages[1], 4), idle_request(), write_word(pages[0], 5, random.next64()));
    push_set(idle_request(), idle_request(), read_word(pages[2], 6), idle_request());
    wait_quiet();
    controller.free_while_disabled = 1'b0;
    settings               = '0;
    settings.enable_engine = 1'b1;
    send_config(settings);
    wait_quiet();
  endtask

  // The ACK of a clearing CONFIG reports the counts (dropped, out of window,
  // disabled: those set in must_count are nonzero), and a status read after
  // it finds zeros. Pages on chip before it still hit when frames are kept.
  task automatic clear_and_check(config_t settings, bit [2:0] must_count, bit frames_kept, int lead_captures = 0);
    bit [26:0] loaded [$];
    bit [63:0] acked;
    int        logged;
    settings.clear_counters = 1'b1;
    model.on_chip_pages(loaded);
    if (lead_captures > 0) begin
      writes_then_config(settings, lead_captures);
    end else begin
      send_config(settings);
      wait_quiet();
    end
    acked = board.last_status;
    for (int field = 0; field < 3; field++) begin
      if (must_count[field] && acked[16 * field + 16 +: 16] == '0) begin
        report_error($sformatf("clearing CONFIG: status field %0d was already 0 in its ACK", field));
      end
    end
    status_read();
    if (board.last_status[63:16] != '0 || board.last_status[3:1] != '0) begin
      report_error($sformatf("counts %0d, %0d and %0d and flags %3b after a clear, expected 0",
                             board.last_status[31:16], board.last_status[47:32], board.last_status[63:48],
                             board.last_status[3:1]));
    end
    if (frames_kept && model.enabled) begin
      logged = board.fetch_log.size();
      read_back(loaded);
      if (board.fetch_log.size() != logged) begin
        report_error($sformatf("%0d fetches for pages that were on chip before a clear",
                               board.fetch_log.size() - logged));
      end
    end
  endtask

  // Four out-of-window accesses at every emulation edge. Each is counted
  // only on its replay, seven cycles a request and about 8.5 with the stall
  // around every 28, so the run's watchdog is raised by the case's length.
  task automatic count_outside_window(bit [26:0] outside [$]);
    longint first;
    int     expected;
    int     skip_saved;
    max_cycles += OUTSIDE_WINDOW_CYCLES;
    skip_saved = controller.skip_percent;
    send_config(window_setting(31'h0000_1000, 27'd4));
    send_config(clearing(no_action()));
    wait_quiet();

    // Every edge an emulation edge, seven edges of captures per stall
    controller.skip_percent = 0;
    controller.late_stop    = 1'b1;
    page_pool               = outside;
    valid_percent           = 100;
    write_percent           = 50;
    same_word_percent       = 0;
    same_bank_percent       = 0;
    distinct_banks          = 1'b0;
    first                   = requests;
    generator               = GEN_RANDOM;
    wait_captures(OUTSIDE_WINDOW_CAPTURES);
    generator = GEN_QUEUE;
    wait_quiet();
    expected = int'(requests - first);

    // Exact count, then the same count in a clearing ACK
    status_read();
    if (expected <= 16384 || board.last_status[47:32] != 16'(expected)) begin
      report_error($sformatf("out-of-window count %0d, expected %0d and more than 16,384",
                             board.last_status[47:32], expected));
    end
    send_config(clearing(no_action()));
    wait_quiet();
    if (board.last_status[47:32] != 16'(expected)) begin
      report_error($sformatf("clearing ACK reports %0d out-of-window accesses, expected %0d",
                             board.last_status[47:32], expected));
    end

    // Restart from zero
    for (int index = 0; index < 3; index++) begin
      push_set(read_word(outside[index], 1), write_word(outside[index], 2, random.next64()),
               read_word(outside[index], 3), write_word(outside[index], 4, random.next64()));
    end
    wait_quiet();
    status_read();
    if (board.last_status[47:32] != 16'd12) begin
      report_error($sformatf("out-of-window count %0d after a clear and 12 accesses, expected 12",
                             board.last_status[47:32]));
    end
    controller.skip_percent = skip_saved;
    controller.late_stop    = 1'b0;
  endtask

  task automatic test_config();
    config_t   settings;
    bit [26:0] pages [$];
    bit [26:0] loaded [$];
    int        waited;
    int        acks;
    int        early;
    bit [15:0] acked;
    board.latency           = 10;
    board.ready_low_percent = 30;
    board.gap_percent       = 10;
    controller.skip_percent = 10;

    // Disabled after reset: reads return zero and are counted
    phase("Disabled after reset: reads return zero and are counted");
    reset_engine(5);
    wait_link_started();
    controller.free_while_disabled = 1'b1;
    page_pool.delete();
    for (int index = 0; index < 6; index++) begin
      page_pool.push_back(size_page(index, index));
    end
    valid_percent = 70;
    generator     = GEN_RANDOM;
    wait_captures(40);
    generator = GEN_QUEUE;
    wait_quiet();
    status_read();

    // Enable with a window of 64 pages
    phase("Enable with a window of 64 pages");
    settings               = window_setting(31'h0000_0300, 27'd64);
    settings.enable_engine = 1'b1;
    send_config(settings);
    controller.free_while_disabled = 1'b0;
    wait_quiet();
    status_read();
    for (int index = 0; index < 8; index++) begin
      pages.push_back(27'(index * 7 + 2));
    end
    read_back(pages);

    // Writes up to the stop, then flush
    // Case T10: hit writes before and after a FLUSH arrives, pages read back
    phase("Writes up to the stop, then flush");
    settings       = '0;
    settings.flush = 1'b1;
    writes_then_config(settings, 30);
    read_back(pages);

    // Writes up to the stop, then invalidate: the writes are lost
    phase("Writes up to the stop, then invalidate: the writes are lost");
    settings            = '0;
    settings.invalidate = 1'b1;
    writes_then_config(settings, 30);
    read_back(pages);

    // Window shrinks and moves with dirty pages on chip
    phase("Window shrinks and moves with dirty pages on chip");
    pages.delete();
    pages.push_back(27'd10);
    pages.push_back(27'd50);
    pages.push_back(27'd33);
    pages.push_back(27'd63);
    read_back(pages);
    writes_then_config(window_setting(31'h0000_0800, 27'd32), 20);
    read_back(pages);
    push_set(write_word(27'd50, 3, random.next64()), read_word(27'd40, 4), write_word(27'd10, 5, random.next64()),
             read_word(27'd10, 5));
    wait_quiet();
    status_read();

    // Window moves only
    phase("Window moves only");
    writes_then_config(window_setting(31'h0000_1000, 27'd32), 20);
    read_back(pages);

    // Window of size zero: every access is out of the window
    phase("Window of size zero: every access is out of the window");
    send_config(window_setting(31'h0000_1000, 27'd0));
    read_back(pages);
    status_read();

    // Out-of-window count past 16,384, read exactly, then cleared
    phase("Out-of-window count past 16,384, read exactly, then cleared");
    count_outside_window(pages);

    send_config(window_setting(31'h0000_1000, 27'd64));
    read_back(pages);

    // Disable during traffic; frames stay on chip
    phase("Disable during traffic; frames stay on chip");
    settings                = '0;
    settings.disable_engine = 1'b1;
    writes_then_config(settings, 25);
    controller.free_while_disabled = 1'b1;
    model.on_chip_pages(loaded);
    page_pool     = loaded;
    valid_percent = 80;
    write_percent = 50;
    generator     = GEN_RANDOM;
    wait_captures(30);
    generator = GEN_QUEUE;
    wait_quiet();
    status_read();
    settings               = '0;
    settings.enable_engine = 1'b1;
    send_config(settings);
    controller.free_while_disabled = 1'b0;
    wait_quiet();
    read_back(loaded);

    // Enable and disable together leave the engine disabled
    phase("Enable and disable together leave the engine disabled");
    settings                = '0;
    settings.enable_engine  = 1'b1;
    settings.disable_engine = 1'b1;
    send_config(settings);
    wait_cycles(20);
    status_read();
    settings               = '0;
    settings.enable_engine = 1'b1;
    send_config(settings);
    wait_quiet();

    // FILL with no fetch outstanding
    phase("FILL with no fetch outstanding");
    board.push_stray_fill(model.board_address(27'd10));
    wait_quiet();
    status_read();

    // FILL with the wrong address while a fetch is outstanding
    phase("FILL with the wrong address while a fetch is outstanding");
    board.latency = 45;
    push_set(read_word(27'd21, 0), idle_request(), idle_request(), idle_request());
    wait_fetch_pending();
    board.push_stray_fill(model.board_address(27'd22));
    wait_quiet();
    board.latency = 10;
    status_read();

    // Unknown opcodes
    phase("Unknown opcodes");
    board.push_unknown(4'h7);
    board.push_unknown(4'hF);
    board.push_unknown(4'h0);
    wait_quiet();
    status_read();

    // Outbound opcodes coming in are dropped and counted, a SYNC is not
    phase("Outbound opcodes coming in, and a SYNC after the start");
    board.push_unknown(4'h2);
    board.push_unknown(4'h3);
    board.push_unknown(4'h4);
    board.push_unknown(4'h5);
    board.push_sync();
    wait_quiet();
    status_read();
    read_back(pages);

    // A second CONFIG while one waits is dropped
    phase("A second CONFIG while one waits is dropped");
    board.latency = 60;
    push_set(read_word(27'd23, 0), idle_request(), idle_request(), idle_request());
    wait_fetch_pending();
    board.push_config(no_action(), 1'b0);
    board.push_config(no_action(), 1'b1);
    wait_quiet();
    board.latency = 10;
    status_read();

    // A clearing CONFIG that waits, with drops and a dropped CONFIG behind it
    phase("A clearing CONFIG that waits, with drops and a dropped CONFIG behind it");
    board.latency = 60;
    push_set(read_word(27'd24, 0), idle_request(), idle_request(), idle_request());
    wait_fetch_pending();
    board.push_config(clearing(no_action()), 1'b0);
    board.push_unknown(4'hB);
    board.push_config(clearing(no_action()), 1'b1);
    board.push_unknown(4'hC);
    wait_quiet();
    if (board.last_status[31:16] < 16'd3) begin
      report_error($sformatf("waiting clearing CONFIG: ACK reports %0d drops, expected the 3 behind it",
                             board.last_status[31:16]));
    end
    status_read();
    if (board.last_status[31:16] != '0) begin
      report_error("waiting clearing CONFIG: the counters were not cleared after its ACK");
    end

    // A clearing CONFIG dropped because one waits clears nothing
    phase("A clearing CONFIG dropped because one waits clears nothing");
    push_set(read_word(27'd25, 0), idle_request(), idle_request(), idle_request());
    wait_fetch_pending();
    board.push_config(no_action(), 1'b0);
    board.push_config(clearing(no_action()), 1'b1);
    wait_quiet();
    board.latency = 10;
    acked = board.last_status[31:16];
    status_read();
    if (acked != 16'd1 || board.last_status[31:16] != acked) begin
      report_error($sformatf("dropped clearing CONFIG: drops %0d in the ACK and %0d after, expected 1 and 1",
                             acked, board.last_status[31:16]));
    end

    // A CONFIG that arrives while a flush runs waits for it
    phase("A CONFIG that arrives while a flush runs waits for it");
    model.on_chip_pages(loaded);
    read_back(pages);
    writes_then_config(no_action(), 12);
    settings       = '0;
    settings.flush = 1'b1;
    board.push_config(settings, 1'b0);
    waited = 0;
    while (!(board.receiving && board.received.opcode == OP_WRITEBACK)) begin
      wait_cycles(1);
      if (++waited > 3000) begin
        report_error("time-out waiting for a WRITEBACK");
        break;
      end
    end
    settings                = '0;
    settings.enable_engine  = 1'b1;
    board.push_config(settings, 1'b0);
    wait_quiet();
    status_read();

    // Enable while enabled, with writes up to the stop
    phase("Enable while enabled, with writes up to the stop");
    read_back(pages);
    settings               = '0;
    settings.enable_engine = 1'b1;
    writes_then_config(settings, 12);
    read_back(pages);

    // Combined actions
    phase("Combined actions");
    model.on_chip_pages(loaded);
    read_back(loaded);
    settings            = '0;
    settings.flush      = 1'b1;
    settings.invalidate = 1'b1;
    writes_then_config(settings, 10);
    settings               = window_setting(31'h0000_0300, 27'd64);
    settings.flush         = 1'b1;
    settings.invalidate    = 1'b1;
    settings.enable_engine = 1'b1;
    read_back(pages);
    writes_then_config(settings, 10);
    read_back(pages);

    // Clear counters alone and with each action
    phase("Clear counters alone and with each action");
    pages.delete();
    pages.push_back(27'd10);
    pages.push_back(27'd50);
    pages.push_back(27'd33);
    pages.push_back(27'd63);
    read_back(pages);
    raise_counts(pages);
    clear_and_check(no_action(), 3'b111, 1'b1);
    raise_counts(pages);
    clear_and_check(window_setting(31'h0000_0500, 27'd64), 3'b111, 1'b0);
    read_back(pages);
    raise_counts(pages);
    settings       = '0;
    settings.flush = 1'b1;
    clear_and_check(settings, 3'b111, 1'b0, 20);
    read_back(pages);
    raise_counts(pages);
    settings            = '0;
    settings.invalidate = 1'b1;
    clear_and_check(settings, 3'b111, 1'b0, 20);
    read_back(pages);
    raise_counts(pages);
    settings                = '0;
    settings.disable_engine = 1'b1;
    clear_and_check(settings, 3'b111, 1'b1, 12);
    controller.free_while_disabled = 1'b1;
    push_set(read_word(pages[0], 7), read_word(pages[1], 8), write_word(pages[2], 9, random.next64()),
             read_word(pages[3], 10));
    board.push_unknown(4'hD);
    wait_quiet();
    controller.free_while_disabled = 1'b0;
    settings               = '0;
    settings.enable_engine = 1'b1;
    clear_and_check(settings, 3'b101, 1'b1);
    read_back(pages);

    // Case C3: a flushing, clearing CONFIG whose last WRITEBACK beat and ACK
    // are held by link_out_ready while unknown headers arrive at every edge
    phase("Case C3: last WRITEBACK beat and ACK of a clearing flush held, drops at every edge");
    board.ready_low_percent = 0;
    board.gap_percent       = 0;
    send_config(clearing(no_action()));
    board.push_unknown(4'h7);
    board.push_unknown(4'hF);
    wait_quiet();
    for (int index = 0; index < 3; index++) begin
      push_set(write_word(pages[index], 1, random.next64()), write_word(pages[index], 18, random.next64()),
               idle_request(), idle_request());
    end
    wait_quiet();
    board.unknown_cycles.delete();
    acks                 = board.acks_seen;
    board.writeback_hold = 6;
    board.ack_hold       = 5;
    settings             = '0;
    settings.flush       = 1'b1;
    board.push_config(clearing(settings), 1'b0);
    push_unknowns(400);
    wait_acks(acks + 1);
    acked = board.last_status[31:16];
    early = unknowns_between(0, ack_load_cycle - 2);
    if (board.writeback_hold != 0 || ack_load_cycle != board.last_writeback_cycle) begin
      report_error($sformatf("Case C3: ACK loaded at edge %0d, expected the edge at which the held last WRITEBACK beat transferred (%0d)",
                             ack_load_cycle, board.last_writeback_cycle));
    end
    if (board.received.header_cycle != ack_load_cycle + 6) begin
      report_error($sformatf("Case C3: ACK transferred %0d edges after edge A, expected 6",
                             board.received.header_cycle - ack_load_cycle));
    end
    check_unknown_edges("Case C3", ack_load_cycle - 3, ack_load_cycle + 3);
    if (acked != 16'(2 + early)) begin
      report_error($sformatf("Case C3: ACK reports %0d drops, expected %0d", acked, 2 + early));
    end
    wait_quiet();
    status_read();
    if (board.last_status[31:16] != 16'(400 - early) || int'(acked) + int'(board.last_status[31:16]) != 2 + 400) begin
      report_error($sformatf("Case C3: drops %0d in the ACK and %0d after the clear, %0d sent",
                             acked, board.last_status[31:16], 2 + 400));
    end
    board.writeback_hold    = 0;
    board.ack_hold          = 0;
    board.ready_low_percent = 30;
    board.gap_percent       = 10;

    // Widest window at a high base: every address bit reaches the board
    phase("Widest window at a high base");
    send_config(window_setting(31'h4000_0000, 27'h7FF_FFFF));
    pages.delete();
    pages.push_back(make_page(22'h3F_FFFF, 31));
    pages.push_back(make_page(22'h20_0000, 0));
    pages.push_back(make_page(22'h15_5555, 21));
    pages.push_back(make_page(22'h2A_AAAA, 21));
    pages.push_back(make_page(22'h0A_AAAA, 21));
    read_back(pages);
    writes_then_config(window_setting(31'h7FFF_0000, 27'h7FF_FFFF), 16);
    read_back(pages);
    flush_engine();
    flush_engine();
    status_read();

    // CONFIG header one edge before stall falls
    fall_flush(1'b1);
    fall_flush(1'b0);
    fall_window();
    fall_disable();
    fall_polling();
    flush_engine();
    status_read();
  endtask

  // ===========================================================================
  // Test: a CONFIG whose header transfers one edge before stall falls
  // ===========================================================================
  // Every edge that the controller may give is an emulation edge, and the
  // link has no gaps or back-pressure, so that the board's next CONFIG
  // follows an ACK by exactly one edge
  task automatic fall_start();
    board.latency                  = 10;
    board.latency_spread           = 0;
    board.ready_low_percent        = 0;
    board.gap_percent              = 0;
    controller.skip_percent        = 0;
    controller.late_stop           = 1'b1;
    controller.free_while_disabled = 1'b0;
    generator                      = GEN_QUEUE;
    start_engine(31'h0000_2000, 27'd256);
    keep_returns = 1'b1;
    returned_reads.delete();
  endtask

  task automatic fall_end();
    ack_case             = "";
    keep_returns         = 1'b0;
    controller.late_stop = 1'b0;
    board.config_on_ack.delete();
  endtask

  // The CONFIG's header transfers one edge before stall falls (f - 1), so
  // its own stall rises at s = f + 1 and the capture sets are taken at
  // s + 1 to s + 3. The stall that falls is that of a clearing status read,
  // whose ACK the board answers at the next edge, or of two reads on one
  // bank of a page on chip. A bank conflict's stall falls a fixed number of
  // edges after its capture, so a first pair measures that distance and a
  // second pair is sent with the CONFIG aimed at it. Returns at the edge at
  // which the CONFIG's ACK arrives.
  task automatic config_before_fall(string name, config_t settings, capture_set_t sets [$], bit after_conflict,
                                    bit [26:0] conflict_page, output longint rise);
    int     acks;
    longint first;
    longint last;
    longint distance;
    wait_quiet();
    board.outbound_log.delete();
    ack_case = name;
    acks     = board.acks_seen;
    if (after_conflict) begin
      push_set(read_word(conflict_page, word_in_bank(6, 0)), read_word(conflict_page, word_in_bank(6, 2)),
               idle_request(), idle_request());
      wait_stimulus_done(first, last);
      wait_quiet();
      distance = stall_fall_cycle - first;

      // A beat pushed after edge t transfers at t + 2. The capture sets wait
      // until the pair's stall has stopped the emulation (edge c + 6).
      if (distance < 8) begin
        report_error($sformatf("%s: a bank conflict's stall fell %0d edges after its capture, too soon to aim a CONFIG at",
                               name, distance));
      end
      push_set(read_word(conflict_page, word_in_bank(6, 0)), read_word(conflict_page, word_in_bank(6, 2)),
               idle_request(), idle_request());
      wait_stimulus_done(first, last);
      while (cycle < first + distance - 3) begin
        @(tick_done);
      end
      board.push_config(settings, 1'b0);
    end else begin
      board.config_on_ack.push_back(settings);
      board.push_config(clearing(no_action()), 1'b0);
      wait_acks(acks + 1);
    end
    foreach (sets[index]) begin
      stimulus.push_back(sets[index]);
    end
    wait_stimulus_done(first, last);
    wait_acks(acks + (after_conflict ? 1 : 2));
    if (!ack_before_fall) begin
      report_error($sformatf("%s: CONFIG header at edge %0d and stall fell at %0d, so the header did not transfer one edge before the fall",
                             name, ack_header_cycle, ack_fall_cycle));
    end else if (first != ack_rise_cycle + 1 || last != ack_rise_cycle + 3) begin
      report_error($sformatf("%s: requests captured at edges %0d to %0d, expected s + 1 to s + 3 (s = %0d)", name, first,
                             last, ack_rise_cycle));
    end
    rise = ack_rise_cycle;
  endtask

  function automatic void check_board_word(string name, longint word, bit [63:0] expected, string what);
    if (board.word(word) !== expected) begin
      report_error($sformatf("%s: board word %010h is %016h when the ACK arrives, expected %016h from the %s",
                             name, word << 3, board.word(word), expected, what));
    end
  endfunction

  function automatic void check_returned(string name, longint rise, int offset, int port, bit [63:0] expected,
                                        string what);
    longint key;
    key = (rise + offset) * NUM_PORTS + port;
    if (!returned_reads.exists(key)) begin
      report_error($sformatf("%s: the read of %s captured at s + %0d on port %0d returned nothing", name, what, offset,
                             port));
    end else if (returned_reads[key] !== expected) begin
      report_error($sformatf("%s: the read of %s captured at s + %0d on port %0d returned %016h, expected %016h", name,
                             what, offset, port, returned_reads[key], expected));
    end
  endfunction

  // Packets after the CONFIG header: the fetches that its stall's requests
  // need, the first of them for the given page, then WRITEBACKs and the ACK
  function automatic void check_outbound_order(string name, int fetches, bit [39:0] first_fetch);
    outbound_record_t record;
    int               fetched;
    bit               action_seen;
    string            kind;
    fetched     = 0;
    action_seen = 1'b0;
    foreach (board.outbound_log[index]) begin
      record = board.outbound_log[index];
      if (record.header_cycle > ack_header_cycle) begin
        if (record.opcode == OP_READ || record.opcode == OP_WRITE) begin
          if (action_seen) begin
            report_error($sformatf("%s: fetch of %010h sent at edge %0d, after the action had begun", name,
                                   record.fetch_address, record.header_cycle));
          end else if (fetched == 0 && record.fetch_address != first_fetch) begin
            report_error($sformatf("%s: first fetch after the CONFIG header is of %010h, expected %010h", name,
                                   record.fetch_address, first_fetch));
          end
          fetched++;
        end else if (record.opcode == OP_WRITEBACK || record.opcode == OP_ACK) begin
          kind = "WRITEBACK";
          if (record.opcode == OP_ACK) begin
            kind = "ACK";
          end
          if (!action_seen && fetched != fetches) begin
            report_error($sformatf("%s: %s sent after %0d fetches, expected %0d fetches first", name, kind, fetched,
                                   fetches));
          end
          action_seen = 1'b1;
        end
      end
    end
  endfunction

  // Case: a flush. Writes captured at s + 1 to s + 3, one of them a miss
  // with a dirty victim, are on the board when the ACK arrives.
  task automatic fall_flush(bit after_conflict);
    string        name;
    bit [26:0]    victim;
    bit [26:0]    kept;
    bit [26:0]    missed;
    bit [26:0]    other;
    bit [63:0]    victim_data;
    bit [63:0]    data [3];
    bit [39:0]    missed_address;
    longint       missed_word;
    longint       other_word;
    longint       victim_word;
    capture_set_t sets [$];
    config_t      settings;
    longint       rise;
    name = "Flush whose header transfers one edge before stall falls, after an ACK";
    if (after_conflict) begin
      name = "Flush whose header transfers one edge before stall falls, after a bank conflict";
    end
    phase(name);
    fall_start();
    victim      = size_page(1, 6);
    kept        = size_page(2, 6);
    missed      = size_page(3, 6);
    other       = size_page(1, 7);
    victim_data = random.next64();
    push_set(write_word(victim, word_in_bank(0, 0), victim_data), write_word(kept, word_in_bank(1, 0), random.next64()),
             write_word(other, word_in_bank(2, 0), random.next64()), idle_request());
    wait_quiet();
    missed_address = model.board_address(missed);
    missed_word    = longint'(missed_address >> 3);
    other_word     = longint'(model.board_address(other) >> 3);
    victim_word    = longint'(model.board_address(victim) >> 3);
    foreach (data[index]) begin
      data[index] = random.next64();
    end

    // s + 1: a write that misses and evicts the dirty victim, and a write
    // behind it to a page on chip. s + 2: a second write on chip and a read
    // of the missed word. s + 3: the first write on chip read back, and a
    // read of the evicted page, which misses and evicts the other dirty way.
    sets.push_back(capture_set(write_word(missed, word_in_bank(1, 1), data[0]), idle_request(),
                               write_word(other, word_in_bank(3, 1), data[1]), idle_request()));
    sets.push_back(capture_set(idle_request(), write_word(other, word_in_bank(5, 1), data[2]), idle_request(),
                               read_word(missed, word_in_bank(1, 1))));
    sets.push_back(capture_set(read_word(other, word_in_bank(3, 1)), idle_request(),
                               read_word(victim, word_in_bank(0, 0)), idle_request()));
    settings       = '0;
    settings.flush = 1'b1;
    config_before_fall(name, settings, sets, after_conflict, other, rise);

    // At the ACK
    check_board_word(name, missed_word + word_in_bank(1, 1), data[0], "write that missed at s + 1");
    check_board_word(name, other_word + word_in_bank(3, 1), data[1], "write queued behind it at s + 1");
    check_board_word(name, other_word + word_in_bank(5, 1), data[2], "write at s + 2");
    check_board_word(name, victim_word + word_in_bank(0, 0), victim_data, "victim of the miss at s + 1");
    check_outbound_order(name, 2, missed_address);

    // Read data
    wait_quiet();
    check_returned(name, rise, 2, 3, data[0], "the word that missed");
    check_returned(name, rise, 3, 0, data[1], "a word written at s + 1");
    check_returned(name, rise, 3, 2, victim_data, "the evicted page");
    fall_end();
  endtask

  // Case: a window change with enable. A write that misses at s + 1 is
  // fetched and written back under the old base, and reads at s + 1 and
  // s + 2 return the old window's data.
  task automatic fall_window();
    string        name;
    bit [26:0]    hot;
    bit [26:0]    missed;
    bit [63:0]    hot_data;
    bit [63:0]    data [2];
    bit [63:0]    new_before;
    longint       hot_word;
    longint       missed_word;
    longint       new_word;
    bit [39:0]    old_fetch;
    capture_set_t sets [$];
    config_t      settings;
    longint       rise;
    name = "Window change whose header transfers one edge before stall falls";
    phase(name);
    fall_start();
    hot      = size_page(1, 9);
    missed   = size_page(2, 10);
    hot_data = random.next64();
    push_set(write_word(hot, word_in_bank(2, 0), hot_data), idle_request(), idle_request(), idle_request());
    wait_quiet();
    settings               = window_setting(31'h0000_3000, 27'd256);
    settings.enable_engine = 1'b1;
    old_fetch   = model.board_address(missed);
    hot_word    = longint'(model.board_address(hot) >> 3);
    missed_word = longint'(old_fetch >> 3);
    new_word    = (longint'(settings.base) + longint'(missed)) * PAGE_WORDS + word_in_bank(1, 2);
    new_before  = board.word(new_word);
    foreach (data[index]) begin
      data[index] = random.next64();
    end

    // s + 1: a write that misses, and a read on chip queued behind it.
    // s + 2: the same word read again, and the missed word read back.
    // s + 3: a second write on chip.
    sets.push_back(capture_set(write_word(missed, word_in_bank(1, 2), data[0]), idle_request(),
                               read_word(hot, word_in_bank(2, 0)), idle_request()));
    sets.push_back(capture_set(idle_request(), read_word(hot, word_in_bank(2, 0)), idle_request(),
                               read_word(missed, word_in_bank(1, 2))));
    sets.push_back(capture_set(write_word(hot, word_in_bank(4, 1), data[1]), idle_request(), idle_request(),
                               idle_request()));
    config_before_fall(name, settings, sets, 1'b0, '0, rise);

    // At the ACK
    check_board_word(name, missed_word + word_in_bank(1, 2), data[0], "write that missed at s + 1, old window");
    check_board_word(name, hot_word + word_in_bank(2, 0), hot_data, "write before the case, old window");
    check_board_word(name, hot_word + word_in_bank(4, 1), data[1], "write at s + 3, old window");
    if (board.word(new_word) !== new_before) begin
      report_error($sformatf("%s: board word %010h of the new window changed to %016h before the ACK arrived", name,
                             new_word << 3, board.word(new_word)));
    end
    check_outbound_order(name, 1, old_fetch);

    // Read data
    wait_quiet();
    check_returned(name, rise, 1, 2, hot_data, "a word on chip");
    check_returned(name, rise, 2, 1, hot_data, "a word on chip");
    check_returned(name, rise, 2, 3, data[0], "the word that missed");
    fall_end();
  endtask

  // Case: a disable. Reads that hit at s + 1 to s + 3 return their data, a
  // write at s + 3 stays on chip, and no access is counted as disabled.
  task automatic fall_disable();
    string        name;
    bit [26:0]    hot;
    bit [63:0]    hot_data;
    bit [63:0]    board_data;
    bit [63:0]    data;
    longint       first;
    longint       last;
    capture_set_t sets [$];
    config_t      settings;
    longint       rise;
    name = "Disable whose header transfers one edge before stall falls";
    phase(name);
    fall_start();
    hot      = size_page(1, 9);
    hot_data = random.next64();
    push_set(write_word(hot, word_in_bank(2, 0), hot_data), idle_request(), idle_request(), idle_request());
    wait_quiet();
    board_data = model.logical_word(word_address(hot, 6'(word_in_bank(6, 3))));
    data       = random.next64();

    // Hits at every edge, and a write at s + 3
    sets.push_back(capture_set(idle_request(), idle_request(), read_word(hot, word_in_bank(2, 0)), idle_request()));
    sets.push_back(capture_set(idle_request(), read_word(hot, word_in_bank(6, 3)), idle_request(), idle_request()));
    sets.push_back(capture_set(write_word(hot, word_in_bank(7, 2), data), idle_request(), idle_request(),
                               read_word(hot, word_in_bank(2, 0))));
    settings                = '0;
    settings.disable_engine = 1'b1;
    config_before_fall(name, settings, sets, 1'b0, '0, rise);
    if (board.last_status[63:48] != '0) begin
      report_error($sformatf("%s: the ACK counts %0d accesses while disabled, expected 0", name,
                             board.last_status[63:48]));
    end

    // Read data, then the count once more
    controller.free_while_disabled = 1'b1;
    wait_quiet();
    check_returned(name, rise, 1, 2, hot_data, "a word written before the case");
    check_returned(name, rise, 2, 1, board_data, "a word as fetched");
    check_returned(name, rise, 3, 3, hot_data, "a word written before the case");
    status_read();
    if (board.last_status[63:48] != '0) begin
      report_error($sformatf("%s: a status read after the disable counts %0d accesses while disabled, expected 0",
                             name, board.last_status[63:48]));
    end
    controller.free_while_disabled = 1'b0;

    // The write at s + 3 is on chip after a new enable
    settings               = '0;
    settings.enable_engine = 1'b1;
    send_config(settings);
    wait_quiet();
    push_set(read_word(hot, word_in_bank(7, 2)), idle_request(), idle_request(), idle_request());
    wait_stimulus_done(first, last);
    wait_quiet();
    if (!returned_reads.exists(first * NUM_PORTS)) begin
      report_error($sformatf("%s: the read back of the word written at s + 3 returned nothing", name));
    end else if (returned_reads[first * NUM_PORTS] !== data) begin
      report_error($sformatf("%s: the word written at s + 3 reads back as %016h after enable, expected %016h", name,
                             returned_reads[first * NUM_PORTS], data));
    end
    fall_end();
  endtask

  // Case: a board that sends a clearing status read at the edge after each
  // ACK arrives, under random traffic with misses and dirty victims. Every
  // ACK is checked at its edge A by check_ack_edge.
  task automatic fall_polling();
    string name;
    int    polls;
    int    acks;
    name  = "Polling board";
    polls = 40;
    phase("Polling board: a clearing status read at the edge after each ACK, requests at every edge allowed");
    fall_start();
    page_pool.delete();
    for (int set = 11; set < 15; set++) begin
      for (int tag = 1; tag < 4; tag++) begin
        page_pool.push_back(size_page(tag, set));
      end
    end
    valid_percent       = 100;
    write_percent       = 50;
    same_word_percent   = 0;
    same_bank_percent   = 0;
    distinct_banks      = 1'b0;
    before_fall_acks    = 0;
    before_fall_fetches = 0;
    before_fall_writes  = 0;
    ack_case            = name;
    acks                = board.acks_seen;
    for (int index = 0; index < polls; index++) begin
      board.config_on_ack.push_back(clearing(no_action()));
    end
    generator = GEN_RANDOM;
    board.push_config(clearing(no_action()), 1'b0);
    wait_acks(acks + polls + 1);
    generator = GEN_QUEUE;
    wait_quiet();
    $display("pge_tb: polling board: %0d of %0d CONFIGs one edge before the fall, %0d with a fetch and %0d with a WRITE for requests captured at s + 1 to s + 3",
             before_fall_acks, polls, before_fall_fetches, before_fall_writes);
    if (before_fall_acks < polls) begin
      report_error($sformatf("%s: only %0d of %0d CONFIGs transferred one edge before stall fell", name,
                             before_fall_acks, polls));
    end
    if (before_fall_fetches < 3 * polls / 4 || before_fall_writes < polls / 2) begin
      report_error($sformatf("%s: requests captured at s + 1 to s + 3 needed a fetch in %0d stalls and a WRITE in %0d, expected at least %0d and %0d",
                             name, before_fall_fetches, before_fall_writes, 3 * polls / 4, polls / 2));
    end
    fall_end();
  endtask

  // ===========================================================================
  // Test: reset alone at awkward times
  // ===========================================================================
  task automatic traffic_pool();
    page_pool.delete();
    for (int index = 0; index < 3; index++) begin
      page_pool.push_back(size_page(1 + index, 3));
      page_pool.push_back(size_page(1 + index, 4));
      page_pool.push_back(size_page(1 + index, 5 + index));
    end
    valid_percent     = 70;
    write_percent     = 50;
    same_word_percent = 10;
    same_bank_percent = 10;
  endtask

  task automatic check_after_reset();
    traffic_pool();
    generator = GEN_RANDOM;
    wait_captures(60);
    generator = GEN_QUEUE;
    wait_quiet();
    flush_engine();
    status_read();
  endtask

  // Ready mode 0 keeps link_out_ready high, 1 low, 2 low at edge A + 1 only
  task automatic reset_at_ack(int distance, int offset, int ready_mode);
    int     acks;
    int     loads;
    longint entry;
    bit     delivered;
    string  name;
    name = $sformatf("Case C4: reset at edge A + %0d, ready %s", offset,
                     (ready_mode == 0) ? "high" : (ready_mode == 1) ? "low" : "low at A + 1");
    board.push_unknown(4'hD);
    board.push_unknown(4'h6);
    board.push_unknown(4'h0);
    wait_quiet();
    acks             = board.acks_seen;
    loads            = ack_loads;
    board.hold_ready = (ready_mode != 0);
    entry            = board.last_config_cycle;
    board.push_config(clearing(no_action()), 1'b0);
    wait_config_header(entry);
    entry = board.last_config_cycle + distance + offset;

    // The logic enters reset three edges after rst_n falls
    wait_cycles(int'(entry - 3 - cycle));
    rst_n = 1'b0;
    if (ready_mode == 2) begin
      wait_cycles(int'(entry - 2 - cycle));
      board.hold_ready = 1'b0;
    end
    wait_cycles(int'(entry - 1 - cycle));
    if (logic_in_reset) begin
      report_error($sformatf("%s: the logic entered reset early", name));
    end
    wait_cycles(1);
    if (!logic_in_reset) begin
      report_error($sformatf("%s: the logic is not in reset", name));
    end

    delivered = (offset == 1 && ready_mode == 0) || (offset == 2 && ready_mode != 1);
    if (board.acks_seen - acks != int'(delivered)) begin
      report_error($sformatf("%s: %0d ACKs received, expected %0d", name, board.acks_seen - acks, delivered));
    end
    if (offset == 0 && ack_loads != loads) begin
      report_error($sformatf("%s: ACK loaded although the logic entered reset at edge A", name));
    end
    if (offset > 0 && (ack_loads != loads + 1 || ack_load_cycle != entry - offset)) begin
      report_error($sformatf("%s: ACK not loaded at the predicted edge A (%0d)", name, entry - offset));
    end
    if (delivered && board.received.header_cycle != ((ready_mode == 2) ? entry : entry - offset + 1)) begin
      report_error($sformatf("%s: ACK transferred at edge %0d", name, board.received.header_cycle));
    end
    wait_cycles(2);
    rst_n            = 1'b1;
    board.hold_ready = 1'b0;
    wait_cycles(8);
    bring_up(31'h0000_0400, 27'd512);
    if (board.last_status[63:16] != '0 || board.last_status[3:1] != '0) begin
      report_error($sformatf("%s: counts or flags not zero after the reset", name));
    end
  endtask

  // Page A dirty and least recently used in its set, page B in the other
  // way. The flush writes A back first, so that its WRITEBACK carries any
  // beat that the last reset left in the link transmitter.
  task automatic dirty_victim(bit [26:0] page_a, bit [26:0] page_b, string name);
    int writebacks;
    push_set(write_word(page_a, 3, random.next64()), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), read_word(page_b, 4), idle_request(), idle_request());
    wait_quiet();
    writebacks = board.writebacks_seen;
    flush_engine();
    if (board.writebacks_seen != writebacks + 1) begin
      report_error($sformatf("%s: %0d WRITEBACKs in the flush, expected 1", name,
                             board.writebacks_seen - writebacks));
    end
    push_set(write_word(page_a, 5, random.next64()), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), read_word(page_b, 6), idle_request(), idle_request());
    wait_quiet();
  endtask

  // A read of page C, whose miss writes page A back. With lead 0 the WRITE
  // runs to its end and lead returns the edges from the capture to its
  // header. Otherwise rst_n falls offset edges after the predicted header
  // edge and stays low for three cycles, the shortest reset allowed.
  task automatic reset_at_victim(bit [26:0] page_a, bit [26:0] page_b, bit [26:0] page_c, inout int lead,
                                 input int offset);
    longint capture;
    longint last;
    longint header;
    bit     write_seen;
    int     waited;
    string  name;
    name = $sformatf("reset %0d edges from the WRITE header", offset);
    dirty_victim(page_a, page_b, name);
    push_set(read_word(page_c, 7), idle_request(), idle_request(), idle_request());
    wait_stimulus_done(capture, last);
    if (lead == 0) begin
      waited = 0;
      while (!(board.receiving && board.received.opcode == OP_WRITE)) begin
        wait_cycles(1);
        if (++waited > 2000) begin
          report_error("time-out waiting for the WRITE of a dirty victim");
          break;
        end
      end
      lead = int'(board.received.header_cycle - capture);
      wait_quiet();
      $display("pge_tb: the WRITE header transfers %0d edges after the capture of the miss", lead);
      return;
    end

    // Shortest reset, offset edges from the header
    header = capture + longint'(lead);
    if (header + longint'(offset) <= cycle) begin
      report_error($sformatf("%s: rst_n would fall in the past", name));
    end
    wait_cycles(int'(header + longint'(offset) - cycle));
    rst_n = 1'b0;
    wait_cycles(3);

    // The logic entered reset at the last edge, three edges after rst_n
    // fell, so the header transferred for an offset of -2 or more
    write_seen = board.received != null && board.received.opcode == OP_WRITE &&
                 board.received.header_cycle > capture;
    rst_n = 1'b1;
    if (!logic_in_reset) begin
      report_error($sformatf("%s: the logic is not in reset", name));
    end
    if (offset > -3 && !(write_seen && board.received.header_cycle == header)) begin
      report_error($sformatf("%s: no WRITE header at the predicted edge %0d", name, header));
    end
    if (offset <= -3 && write_seen) begin
      report_error($sformatf("%s: WRITE header at edge %0d, although the logic entered reset first", name,
                             board.received.header_cycle));
    end
    wait_cycles(8);
    bring_up(31'h0000_0400, 27'd512);
  endtask

  task automatic test_reset();
    config_t   settings;
    int        distance;
    int        waited;
    bit [26:0] page_a;
    bit [26:0] page_b;
    bit [63:0] data;
    int        logged;
    int        acks_before;
    int        gap;
    longint    victim_word;
    bit [26:0] page_c;
    int        lead;
    board.latency           = 10;
    board.gap_percent       = 10;
    controller.skip_percent = 10;

    // Packets before the board's SYNC are dropped, CONFIG included
    phase("Packets before the board's SYNC are dropped, CONFIG included");
    board.hold_ready = 1'b1;
    reset_engine(3, 1'b1);
    settings               = window_setting(31'h0000_0400, 27'd512);
    settings.enable_engine = 1'b1;
    board.push_config(settings, 1'b0);
    board.push_stray_fill(40'h00_0008_0000);
    wait_cycles(80);
    if (board.engine_sync_seen || board.link_started) begin
      report_error("the link started while the board held link_out_ready low");
    end
    board.hold_ready = 1'b0;
    wait_link_started();
    wait_quiet();
    status_read();

    // Reset in mid-traffic
    phase("Reset in mid-traffic");
    bring_up(31'h0000_0400, 27'd512);
    traffic_pool();
    board.ready_low_percent = 20;
    generator               = GEN_RANDOM;
    wait_captures(150);
    reset_engine(3, 1'b1);
    generator = GEN_QUEUE;
    board.ready_low_percent = 25;
    bring_up(31'h0000_0400, 27'd512);
    check_after_reset();

    // Reset in mid-FILL
    phase("Reset in mid-FILL");
    push_set(read_word(make_page(8, 9), 1), idle_request(), idle_request(), idle_request());
    waited = 0;
    while (!(board.in_current != null && board.in_current.kind == KIND_FILL && board.in_index >= 12)) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        report_error("time-out waiting for a FILL");
        break;
      end
    end
    reset_engine(4, 1'b1);
    bring_up(31'h0000_0400, 27'd512);
    push_set(read_word(make_page(8, 9), 1), idle_request(), idle_request(), idle_request());
    wait_quiet();
    check_after_reset();

    // Reset in mid-WRITE
    phase("Reset in mid-WRITE");
    push_set(write_word(make_page(1, 11), 0, random.next64()), idle_request(), idle_request(), idle_request());
    push_set(write_word(make_page(2, 11), 0, random.next64()), idle_request(), idle_request(), idle_request());
    wait_quiet();
    board.ready_low_percent = 50;
    push_set(read_word(make_page(3, 11), 1), idle_request(), idle_request(), idle_request());
    waited = 0;
    while (!(board.receiving && board.received.opcode == OP_WRITE && board.beat_index >= 10)) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        report_error("time-out waiting for a WRITE");
        break;
      end
    end
    reset_engine(3, 1'b1);
    board.ready_low_percent = 25;
    bring_up(31'h0000_0400, 27'd512);
    push_set(read_word(make_page(1, 11), 0), read_word(make_page(2, 11), 1), idle_request(), idle_request());
    wait_quiet();
    check_after_reset();

    // Reset with a fetch outstanding; its FILL comes before the SYNC
    phase("Reset with a fetch outstanding; its FILL comes before the SYNC");
    board.latency = 40;
    push_set(read_word(make_page(4, 12), 2), idle_request(), idle_request(), idle_request());
    wait_fetch_pending();
    wait_cycles(5);
    board.hold_ready = 1'b1;
    reset_engine(3, 1'b1);
    wait_cycles(60);
    board.hold_ready = 1'b0;
    board.latency    = 10;
    bring_up(31'h0000_0400, 27'd512);
    push_set(read_word(make_page(4, 12), 2), idle_request(), idle_request(), idle_request());
    wait_quiet();

    // Case T1: reset right after the header of a dirty miss's WRITE
    phase("Case T1: reset right after the header of a dirty miss's WRITE");
    page_a = make_page(1, 17);
    page_b = make_page(2, 17);
    push_set(read_word(page_a, 0), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), read_word(page_b, 0), idle_request(), idle_request());
    wait_quiet();
    data = random.next64();
    push_set(write_word(page_a, 5, data), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), read_word(page_b, 1), idle_request(), idle_request());
    wait_quiet();
    victim_word             = longint'(model.board_address(page_a) >> 3) + 5;
    board.hold_after_header = 1'b1;
    push_set(read_word(make_page(3, 17), 2), idle_request(), idle_request(), idle_request());
    waited = 0;
    while (!(board.receiving && board.received.opcode == OP_WRITE)) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        report_error("Case T1: time-out waiting for a WRITE");
        break;
      end
    end
    reset_engine(3, 1'b1);
    board.hold_after_header = 1'b0;
    if (board.word(victim_word) == data) begin
      report_error("Case T1: the WRITE was not cut after its header");
    end
    bring_up(31'h0000_0400, 27'd512);
    push_set(read_word(page_a, 5), read_word(page_a, 0), idle_request(), idle_request());
    wait_quiet();

    // Case T2: reset with a READ outstanding and its FILL in flight
    phase("Case T2: reset with a READ outstanding and its FILL in flight");
    gap                = board.gap_percent;
    board.gap_percent  = 0;
    board.hold_inbound = 1'b1;
    push_set(read_word(make_page(4, 18), 3), idle_request(), idle_request(), idle_request());
    wait_inbound(KIND_FILL, "FILL");
    rst_n = 1'b0;
    wait_cycles(3);
    // Released in reset, so the FILL header transfers at the first edge after it
    board.hold_inbound = 1'b0;
    rst_n              = 1'b1;
    wait_cycles(8);
    board.gap_percent = gap;
    bring_up(31'h0000_0400, 27'd512);
    logged = board.fetch_log.size();
    push_set(read_word(make_page(4, 18), 3), idle_request(), read_word(make_page(4, 18), 40), idle_request());
    wait_quiet();
    if (board.fetch_log.size() != logged + 1) begin
      report_error($sformatf("Case T2: %0d fetches for a page whose stale FILL was dropped, expected 1",
                             board.fetch_log.size() - logged));
    end

    // Case T3: reset with a CONFIG pending
    phase("Case T3: reset with a CONFIG pending");
    board.latency = 60;
    push_set(read_word(make_page(5, 19), 0), idle_request(), idle_request(), idle_request());
    wait_fetch_pending();
    settings       = '0;
    settings.flush = 1'b1;
    board.push_config(settings, 1'b0);
    waited = 0;
    while (model.config_queue.size() == 0) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        report_error("Case T3: time-out waiting for the CONFIG to be taken");
        break;
      end
    end
    wait_cycles(4);
    reset_engine(3, 1'b1);
    board.latency = 10;
    acks_before   = board.acks_seen;
    bring_up(31'h0000_0400, 27'd512);
    wait_cycles(100);
    if (board.acks_seen != acks_before + 1) begin
      report_error($sformatf("Case T3: %0d ACKs for one CONFIG after the reset", board.acks_seen - acks_before));
    end
    status_read();

    // Case T4: a second reset in the first cycle after the board's SYNC
    phase("Case T4: a second reset in the first cycle after the board's SYNC");
    gap                = board.gap_percent;
    board.gap_percent  = 0;
    board.hold_inbound = 1'b1;
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_inbound(KIND_SYNC, "SYNC");
    settings               = window_setting(31'h0000_0400, 27'd512);
    settings.enable_engine = 1'b1;
    board.push_config(settings, 1'b0);
    generator = GEN_QUEUE;
    stimulus.delete();
    for (int index = 0; index < 3; index++) begin
      stimulus.push_back(random_first_access());
    end
    controller.force_step = 1'b1;
    wait_cycles(1);
    // SYNC taken two edges on, the reset reaches the logic one edge later
    rst_n              = 1'b0;
    board.hold_inbound = 1'b0;
    wait_cycles(2);
    if (!board.link_started || logic_in_reset) begin
      report_error("Case T4: the board's SYNC was not taken in the cycle before the reset");
    end
    wait_cycles(1);
    if (!logic_in_reset) begin
      report_error("Case T4: the logic is not in reset one edge after the SYNC");
    end
    rst_n = 1'b1;
    wait_cycles(8);
    controller.force_step = 1'b0;
    stimulus.delete();
    board.gap_percent = gap;
    bring_up(31'h0000_0400, 27'd512);
    check_after_reset();

    // Reset during a flush
    phase("Reset during a flush");
    push_set(write_word(make_page(1, 13), 0, random.next64()), write_word(make_page(1, 14), 1, random.next64()),
             write_word(make_page(1, 15), 2, random.next64()), write_word(make_page(1, 16), 3, random.next64()));
    wait_quiet();
    settings       = '0;
    settings.flush = 1'b1;
    send_config(settings, 1'b0);
    waited = 0;
    while (!(board.receiving && board.received.opcode == OP_WRITEBACK && board.beat_index >= 5)) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        report_error("time-out waiting for a WRITEBACK");
        break;
      end
    end
    reset_engine(6, 1'b1);
    bring_up(31'h0000_0400, 27'd512);
    check_after_reset();

    // Case C4: reset at edges A, A + 1 and A + 2 of a clearing status read,
    // with link_out_ready high, low, and low at A + 1 only
    phase("Case C4: reset at edges A, A + 1 and A + 2 of a clearing status read");
    gap                     = board.gap_percent;
    board.gap_percent       = 0;
    board.ready_low_percent = 0;
    measure_ack_distance(distance);
    reset_at_ack(distance, 0, 0);
    reset_at_ack(distance, 0, 1);
    reset_at_ack(distance, 1, 0);
    reset_at_ack(distance, 1, 1);
    reset_at_ack(distance, 2, 0);
    reset_at_ack(distance, 2, 1);
    reset_at_ack(distance, 2, 2);
    board.gap_percent       = gap;
    board.ready_low_percent = 25;
    check_after_reset();

    // Reset in test mode, straight from rst_n
    phase("Reset in test mode, straight from rst_n");
    test_mode = 1'b1;
    traffic_pool();
    generator = GEN_RANDOM;
    wait_captures(40);
    reset_engine(3, 1'b1);
    generator = GEN_QUEUE;
    bring_up(31'h0000_0400, 27'd512);
    check_after_reset();
    test_mode = 1'b0;

    // Reset while disabled with accesses going on
    phase("Reset while disabled with accesses going on");
    settings                = '0;
    settings.disable_engine = 1'b1;
    send_config(settings);
    controller.free_while_disabled = 1'b1;
    traffic_pool();
    generator = GEN_RANDOM;
    wait_captures(20);
    reset_engine(3, 1'b1);
    generator = GEN_QUEUE;
    wait_link_started();
    wait_quiet();
    status_read();
    controller.free_while_disabled = 1'b0;
    bring_up(31'h0000_0400, 27'd512);
    check_after_reset();

    // The shortest reset at every edge from before a dirty miss's WRITE
    // header to the transfer of its last beat. A victim read that the reset
    // does not stop would put a beat ahead of the next WRITEBACK's data.
    phase("Shortest reset at every edge around the WRITE of a dirty miss");
    board.ready_low_percent = 0;
    board.gap_percent       = 0;
    controller.skip_percent = 0;
    page_a = size_page(4, 9);
    page_b = size_page(5, 9);
    page_c = size_page(6, 9);
    lead   = 0;
    reset_at_victim(page_a, page_b, page_c, lead, 0);
    for (int offset = -10; offset <= 32; offset++) begin
      reset_at_victim(page_a, page_b, page_c, lead, offset);
    end
    dirty_victim(page_a, page_b, "after the last reset");
    flush_engine();
  endtask

  // ===========================================================================
  // Test: findings R12 to R16 of the design review
  // ===========================================================================
  task automatic test_review();
    config_t   settings;
    bit [26:0] page;
    bit [26:0] miss_page;
    bit [26:0] rotation [3];
    bit [63:0] data;
    int        logged;
    longint    first;
    longint    last;
    int        acks;
    int        distance;
    int        carried;
    longint    first_ack;
    board.latency           = 9;
    board.ready_low_percent = 25;
    board.gap_percent       = 10;

    // Emulation edges marked one cycle ahead, with long random gaps
    phase("Emulation edges marked one cycle ahead, with long random gaps");
    controller.skip_percent = 60;
    start_engine(31'h0000_2000, 27'd256);
    page = make_page(1, 1);
    push_set(read_word(page, 0), idle_request(), idle_request(), idle_request());
    wait_quiet();
    for (int index = 0; index < 24; index++) begin
      push_set(write_word(page, 8, random.next64()), read_word(page, 8), read_word(page, 9),
               write_word(page, 9, random.next64()));
    end
    wait_quiet();

    // Captures on the three edges after a stall rise
    phase("Captures on the three edges after a stall rise");
    controller.skip_percent = 0;
    controller.late_stop    = 1'b1;
    push_set(read_word(make_page(2, 1), 4), idle_request(), idle_request(), idle_request());
    push_set(write_word(make_page(2, 1), 4, random.next64()), read_word(page, 1), idle_request(), idle_request());
    push_set(read_word(make_page(2, 1), 4), write_word(page, 1, random.next64()), read_word(page, 2),
             read_word(make_page(3, 2), 3));
    push_set(idle_request(), read_word(page, 1), idle_request(), read_word(make_page(2, 1), 4));
    wait_quiet();
    settings       = '0;
    settings.flush = 1'b1;
    writes_then_config(settings, 8);
    controller.late_stop = 1'b0;

    // Two words a cycle: a whole page of distinct words out and back
    phase("Two words a cycle: a whole page of distinct words out and back");
    for (int index = 0; index < PAGE_WORDS; index += 4) begin
      push_set(write_word(page, index, random.next64()), write_word(page, index + 1, random.next64()),
               write_word(page, index + 2, random.next64()), write_word(page, index + 3, random.next64()));
    end
    wait_quiet();
    flush_engine();
    for (int index = 0; index < PAGE_WORDS; index += 4) begin
      push_set(read_word(page, index), read_word(page, index + 1), read_word(page, index + 2),
               read_word(page, index + 3));
    end
    wait_quiet();

    // A disabled engine queues nothing and answers a CONFIG at once
    phase("A disabled engine queues nothing and answers a CONFIG at once");
    settings                = '0;
    settings.disable_engine = 1'b1;
    send_config(settings);
    controller.free_while_disabled = 1'b1;
    for (int index = 0; index < 8; index++) begin
      push_set(read_word(make_page(20 + index, 6), 1), read_word(make_page(20 + index, 6), 1),
               write_word(make_page(21 + index, 7), 2, random.next64()), read_word(make_page(300, 7), 3));
    end
    wait_quiet();
    status_read();
    controller.free_while_disabled = 1'b0;
    settings               = '0;
    settings.enable_engine = 1'b1;
    send_config(settings);
    wait_quiet();
    push_set(read_word(page, 0), idle_request(), idle_request(), idle_request());
    wait_quiet();

    // Case T5: port 0 reads A and port 1 writes A, then port 1 reads A
    phase("Case T5: port 0 reads A and port 1 writes A, then port 1 reads A at the next edge");
    data = random.next64();
    push_set(read_word(page, 20), write_word(page, 20, data), idle_request(), idle_request());
    push_set(idle_request(), read_word(page, 20), idle_request(), idle_request());
    wait_quiet();

    // Case T7: a miss, then requests at every emulation edge up to the stop
    phase("Case T7: a miss, then requests at every emulation edge up to the stop");
    miss_page            = make_page(2, 6);
    controller.late_stop = 1'b1;
    logged               = board.fetch_log.size();
    push_set(read_word(miss_page, 0), write_word(page, 1, random.next64()), read_word(page, 2),
             write_word(miss_page, 3, random.next64()));
    for (int step = 1; step < 7; step++) begin
      push_set(write_word(page, 4 * step, random.next64()), read_word(miss_page, 4 * step + 1),
               read_word(page, 4 * step + 2), write_word(miss_page, 4 * step + 3, random.next64()));
    end
    wait_stimulus_done(first, last);
    if (last - first != 6) begin
      report_error($sformatf("Case T7: requests captured at edges %0d to %0d, expected seven in a row", first, last));
    end
    wait_quiet();
    if (board.fetch_log.size() != logged + 1) begin
      report_error($sformatf("Case T7: %0d fetches, expected 1", board.fetch_log.size() - logged));
    end else if (longint'(board.fetch_log[logged].request_cycle) <= last + 2) begin
      report_error($sformatf("Case T7: fetch sent at %0d, before the last capture (%0d) passed its lookup",
                             board.fetch_log[logged].request_cycle, last));
    end

    // A quiet queue lets the replay start soonest, so a single later capture
    // is tried at each edge up to the stop
    for (int gap = 1; gap < 7; gap++) begin
      miss_page = make_page(2, 19 + gap);
      push_set(read_word(miss_page, 0), idle_request(), idle_request(), idle_request());
      push_idle(gap - 1);
      push_set(write_word(page, 40 + gap, random.next64()), read_word(page, 40 + gap), read_word(miss_page, 33),
               write_word(miss_page, 35, random.next64()));
      push_set(read_word(miss_page, 35), idle_request(), idle_request(), read_word(page, 40 + gap));
      wait_quiet();
    end
    controller.late_stop = 1'b0;

    // Case T9: misses on A and B in consecutive cycles
    phase("Case T9: misses on A and B in consecutive cycles");
    logged = board.fetch_log.size();
    push_set(read_word(make_page(3, 7), 0), idle_request(), idle_request(), idle_request());
    push_set(idle_request(), write_word(make_page(3, 8), 1, random.next64()), idle_request(), idle_request());
    for (int step = 0; step < 8; step++) begin
      push_set(read_word(page, step), idle_request(), write_word(page, 20 + step, random.next64()),
               read_word(make_page(3, 7), 40 + step));
    end
    wait_quiet();
    if (board.fetch_log.size() != logged + 2) begin
      report_error($sformatf("Case T9: %0d fetches, expected 2", board.fetch_log.size() - logged));
    end else if (stall_fall_cycle <= longint'(board.fetch_log[logged + 1].last_data_cycle)) begin
      report_error($sformatf("Case T9: stall fell at %0d, before the second FILL ended at %0d", stall_fall_cycle,
                             board.fetch_log[logged + 1].last_data_cycle));
    end

    // Case T11: three pages of one set read in turn from two ports
    phase("Case T11: three pages of one set read in turn from two ports");
    for (int index = 0; index < 3; index++) begin
      rotation[index] = make_page(4 + index, 12);
    end
    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 0) begin
        push_set(read_word(rotation[round % 3], round), idle_request(), idle_request(), idle_request());
      end else begin
        push_set(idle_request(), read_word(rotation[round % 3], round), idle_request(), idle_request());
      end
      wait_quiet();
    end
    for (int round = 0; round < 3; round++) begin
      push_set(read_word(rotation[round], 8 + round), read_word(rotation[(round + 1) % 3], 25 + round),
               idle_request(), idle_request());
      wait_quiet();
    end

    // Case C6: the dropped count saturated, then cleared with drops at edges
    // A and A + 1
    phase("Case C6: the dropped count saturated, then cleared with drops at edges A and A + 1");
    board.ready_low_percent = 0;
    board.gap_percent       = 0;
    send_config(clearing(no_action()));
    board.unknown_cycles.delete();
    acks = board.acks_seen;
    push_unknowns(65540);
    board.push_config(clearing(no_action()), 1'b0);
    push_unknowns(40);
    wait_acks(acks + 1);
    if (board.last_status[31:16] != 16'hFFFF) begin
      report_error($sformatf("Case C6: ACK reports %0d drops, expected 65535", board.last_status[31:16]));
    end
    check_unknown_edges("Case C6", ack_load_cycle - 1, ack_load_cycle);
    carried = 65540 + 40 - unknowns_between(0, ack_load_cycle - 2);
    wait_quiet();
    if (board.unknown_cycles.size() != 65540 + 40 || unknowns_between(ack_load_cycle - 1, cycle) != carried) begin
      report_error($sformatf("Case C6: %0d of %0d headers logged when quiet, %0d of them from edge A - 1, expected %0d",
                             board.unknown_cycles.size(), 65540 + 40, unknowns_between(ack_load_cycle - 1, cycle),
                             carried));
    end
    status_read();
    if (board.last_status[31:16] != 16'(carried)) begin
      report_error($sformatf("Case C6: %0d drops after the clear, expected %0d", board.last_status[31:16], carried));
    end

    // Case C7: a second clearing CONFIG that reaches the pending register
    // around edge A of the first, its header at edges A - 1 to A + 2
    phase("Case C7: a second clearing CONFIG at edges A - 1 to A + 2 of the first");
    measure_ack_distance(distance);
    for (int offset = -1; offset <= 2; offset++) begin
      acks = board.acks_seen;
      board.push_config(clearing(no_action()), 1'b0);
      push_unknowns(distance + offset - 1);
      board.push_config(clearing(no_action()), 1'b0);
      push_unknowns(12);
      wait_acks(acks + 1);
      first_ack = ack_load_cycle;
      wait_acks(acks + 2);
      if (board.last_config_cycle - first_ack != longint'(offset)) begin
        report_error($sformatf("Case C7: second CONFIG header %0d edges after edge A, expected %0d",
                               board.last_config_cycle - first_ack, offset));
      end
      wait_quiet();
      status_read();
    end
    board.ready_low_percent = 25;
    board.gap_percent       = 10;

    // Reset held for exactly three cycles, then traffic
    phase("Reset held for exactly three cycles, then traffic");
    reset_engine(3, 1'b1);
    bring_up(31'h0000_2000, 27'd256);
    check_after_reset();
  endtask

  // ===========================================================================
  // Test: random traffic with configuration and reset events
  // ===========================================================================
  task automatic random_pool();
    int sets;
    page_pool.delete();
    sets = 2 + int'(random.below(4));
    for (int set = 0; set < sets; set++) begin
      for (int tag = 0; tag < 3; tag++) begin
        page_pool.push_back(size_page(1 + tag + int'(random.below(2)), 3 * set + 1));
      end
    end
    page_pool.push_back(size_page(2, 30 % NUM_SETS));
    page_pool.push_back(27'd300000);
    valid_percent     = 40 + int'(random.below(60));
    write_percent     = 20 + int'(random.below(60));
    same_word_percent = int'(random.below(30));
    same_bank_percent = int'(random.below(30));
  endtask

  task automatic test_random();
    config_t   settings;
    bit [30:0] base;
    bit [26:0] size;
    board.latency           = 4 + int'(random.below(20));
    board.latency_spread    = int'(random.below(16));
    board.ready_low_percent = int'(random.below(40));
    board.gap_percent       = int'(random.below(30));
    controller.skip_percent = int'(random.below(40));
    base = 31'(random.below(4096)) << 4;
    size = 27'(64 + random.below(4000));
    start_engine(base, size);
    random_pool();
    generator = GEN_RANDOM;

    for (int round = 0; round < 6; round++) begin
      wait_captures(40 + int'(random.below(80)));
      case (random.below(11))
        0: begin
          generator = GEN_QUEUE;
          if (clear_random.chance(50)) begin
            wait_quiet();
            send_config(clearing(no_action()));
            wait_quiet();
          end else begin
            status_read();
          end
          generator = GEN_RANDOM;
        end
        1: begin
          settings                = '0;
          settings.flush          = 1'b1;
          settings.clear_counters = clear_random.chance(40);
          send_config(settings);
        end
        2: begin
          settings                = '0;
          settings.invalidate     = 1'b1;
          settings.clear_counters = clear_random.chance(40);
          send_config(settings);
        end
        3: begin
          base = 31'(random.below(4096)) << 4;
          size = 27'(16 + random.below(4000));
          settings                = window_setting(base, size);
          settings.clear_counters = clear_random.chance(40);
          send_config(settings);
        end
        4: begin
          settings                = '0;
          settings.disable_engine = 1'b1;
          settings.clear_counters = clear_random.chance(40);
          send_config(settings);
          controller.free_while_disabled = 1'b1;
          wait_captures(20 + int'(random.below(40)));
          settings                = '0;
          settings.enable_engine  = 1'b1;
          settings.clear_counters = clear_random.chance(40);
          send_config(settings);
          controller.free_while_disabled = 1'b0;
        end
        5: begin
          board.push_stray_fill(40'hFF_0000_0000 | (40'(random.below(1024)) << 9));
        end
        6: begin
          board.push_unknown(4'hE);
        end
        7: begin
          if (random.chance(50)) begin
            reset_engine(3 + int'(random.below(4)));
            generator = GEN_QUEUE;
            bring_up(base, size);
            generator = GEN_RANDOM;
          end
        end
        8: begin
          random_pool();
        end
        default: begin
          controller.skip_percent = int'(random.below(40));
          board.ready_low_percent = int'(random.below(40));
        end
      endcase
    end
    generator = GEN_QUEUE;
    wait_quiet();
    flush_engine();
    status_read();
    report_bank_conflicts();
  endtask

  // ===========================================================================
  // Test: saturation flags of the status counters
  // ===========================================================================
  // Fails the run at once, since a wrong flag would be hidden by later clears
  function automatic void flag_error(string message);
    report_error(message);
    $error("%s", message);
  endfunction

  // A count below 0 is not checked
  function automatic void expect_status(string name, bit [3:1] flags, int drops, int window_accesses,
                                        int disabled_accesses);
    string     fields [3];
    int        counts [3];
    bit [15:0] count;
    fields = '{"dropped", "out-of-window", "disabled"};
    counts = '{drops, window_accesses, disabled_accesses};
    for (int field = 0; field < 3; field++) begin
      count = board.last_status[16 * field + 16 +: 16];
      if (board.last_status[field + 1] !== flags[field + 1]) begin
        flag_error($sformatf("%s: %s flag is %0b with the count at %0d, expected %0b", name, fields[field],
                             board.last_status[field + 1], count, flags[field + 1]));
      end
      if (counts[field] >= 0 && count != 16'(counts[field])) begin
        flag_error($sformatf("%s: %s count is %0d, expected %0d", name, fields[field], count, counts[field]));
      end
    end
  endfunction

  // Up to four accesses an edge on the lowest ports
  task automatic push_accesses(int count, bit [26:0] pages [$]);
    capture_set_t requests;
    bit [26:0]    page;
    int           step;
    step = 0;
    while (count > 0) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        page = pages[(step + port) % pages.size()];
        if (port >= count) begin
          requests[port] = idle_request();
        end else if ((step + port) % 2 == 0) begin
          requests[port] = read_word(page, 4 * port + step % 4);
        end else begin
          requests[port] = write_word(page, 4 * port + step % 4, random.next64());
        end
      end
      stimulus.push_back(requests);
      count -= (count < NUM_PORTS) ? count : NUM_PORTS;
      step++;
    end
  endtask

  // The quiet test scans the whole inbound queue, so a long queue of
  // headers is left to drain first
  task automatic wait_inbound_empty(int timeout);
    int waited;
    waited = 0;
    while (board.in_queue.size() != 0) begin
      @(tick_done);
      if (++waited > timeout) begin
        report_error("time-out waiting for the inbound queue to drain");
        return;
      end
    end
  endtask

  task automatic fill_drops(string name, bit [3:1] flags);
    int needed;
    needed = 65535 - int'(model.dropped_count);
    if (needed < 0) begin
      flag_error($sformatf("%s: %0d drops already counted", name, model.dropped_count));
    end
    push_unknowns(needed);
    wait_inbound_empty(needed + 1000);
    wait_quiet();
    status_read();
    expect_status(name, flags, 65535, -1, -1);
  endtask

  // Behind a CONFIG whose header is the last inbound beat: SYNC headers,
  // which are not counted, then unknown headers from edge A + first_offset
  task automatic place_unknowns(int distance, int first_offset, int count);
    repeat (distance + first_offset - 1) begin
      board.push_sync();
    end
    push_unknowns(count);
  endtask

  function automatic void check_placed(string name, int first_offset, int count);
    longint first;
    first = ack_load_cycle + first_offset;
    if (unknowns_between(0, first - 1) != 0 || unknowns_between(first, first + count - 1) != count) begin
      flag_error($sformatf("%s: unknown headers not at edges A %0d to A %0d", name, first_offset,
                           first_offset + count - 1));
    end
  endfunction

  // Clearing status read with the logic entering reset at edge A + offset
  // and link_out_ready high
  task automatic flags_reset_at_ack(string name, int distance, int offset, bit [3:1] flags);
    int     acks;
    longint entry;
    bit     delivered;
    wait_quiet();
    acks  = board.acks_seen;
    entry = board.last_config_cycle;
    board.push_config(clearing(no_action()), 1'b0);
    wait_config_header(entry);
    entry = board.last_config_cycle + distance + offset;
    wait_cycles(int'(entry - 3 - cycle));
    rst_n = 1'b0;
    wait_cycles(int'(entry - cycle));
    if (!logic_in_reset) begin
      flag_error($sformatf("%s: the logic is not in reset at edge A + %0d", name, offset));
    end

    delivered = offset >= 1;
    if (board.acks_seen - acks != int'(delivered)) begin
      flag_error($sformatf("%s: %0d ACKs received, expected %0d", name, board.acks_seen - acks, delivered));
    end
    if (delivered) begin
      expect_status({name, ", ACK"}, flags, -1, -1, -1);
    end
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(8);
    bring_up(31'h0000_3000, 27'd16);
    expect_status({name, ", first ACK after the reset"}, 3'b000, 0, 0, 0);
  endtask

  // Status read, then a clearing CONFIG whose header transfers at edge
  // A + offset of the first, on a quiet engine with the controller stopped
  task automatic clear_behind_read(string name, int distance, int offset, bit [3:1] flags);
    int     acks;
    longint first_ack;
    wait_quiet();
    acks = board.acks_seen;
    board.push_config(no_action(), 1'b0);
    repeat (distance + offset - 1) begin
      board.push_sync();
    end
    board.push_config(clearing(no_action()), 1'b0);
    wait_acks(acks + 1);
    first_ack = ack_load_cycle;
    expect_status({name, ", first ACK"}, flags, -1, -1, -1);
    wait_acks(acks + 2);
    if (board.last_config_cycle - first_ack != longint'(offset)) begin
      flag_error($sformatf("%s: clearing CONFIG header %0d edges after edge A, expected %0d", name,
                           board.last_config_cycle - first_ack, offset));
    end
    expect_status({name, ", ACK of the clearing CONFIG"}, flags, -1, -1, -1);
    wait_quiet();
    status_read();
    expect_status({name, ", status read after the clear"}, 3'b000, 0, 0, 0);
  endtask

  task automatic test_flags();
    config_t   settings;
    bit [26:0] outside [$];
    bit [26:0] pages [$];
    longint    first;
    longint    last;
    int        acks;
    int        distance;
    int        carried;
    max_cycles += 1100000;
    board.latency           = 8;
    board.ready_low_percent = 0;
    board.gap_percent       = 0;
    controller.skip_percent = 0;
    start_engine(31'h0000_3000, 27'd16);
    for (int index = 0; index < 4; index++) begin
      outside.push_back(make_page(1 + index, 4 * index + 2));
      pages.push_back(make_page(index, 5 * index));
    end

    // Out-of-window and dropped counts at exactly 65,535
    phase("Out-of-window and dropped counts brought to exactly 65,535 together");
    controller.late_stop = 1'b1;
    push_accesses(65535, outside);
    push_unknowns(65535);
    wait_quiet(800000);
    status_read();
    expect_status("Counts at 65,535", 3'b000, 65535, 65535, 0);

    // Waiting CONFIG and dropped CONFIG
    phase("A CONFIG waits while the 65,536th out-of-window access is counted, and a clearing CONFIG behind it is dropped");
    push_accesses(1, outside);
    wait_stimulus_done(first, last);
    acks = board.acks_seen;
    board.push_config(no_action(), 1'b0);
    board.push_config(clearing(no_action()), 1'b1);
    wait_acks(acks + 1);
    if (board.last_config_cycle > last + 6) begin
      flag_error($sformatf("Waiting CONFIG: headers up to edge %0d, after the access of edge %0d left its drain",
                           board.last_config_cycle, last));
    end
    expect_status("Waiting CONFIG, ACK", 3'b011, 65535, 65535, 0);
    wait_quiet();
    status_read();
    expect_status("Dropped clearing CONFIG", 3'b011, 65535, 65535, 0);
    controller.late_stop = 1'b0;

    // Bit 5 alone
    phase("Both flags cleared by bit 5 alone");
    send_config(clearing(no_action()));
    expect_status("Clearing ACK", 3'b011, 65535, 65535, 0);
    wait_quiet();
    status_read();
    expect_status("After the clear", 3'b000, 0, 0, 0);

    // Overflow at edge A - 1
    phase("Dropped count at 65,535, the next drop's header at edge A - 2 of a clearing status read");
    measure_ack_distance(distance);
    fill_drops("Header at A - 2, before", 3'b000);
    board.unknown_cycles.delete();
    acks = board.acks_seen;
    board.push_config(clearing(no_action()), 1'b0);
    place_unknowns(distance, -2, 1);
    wait_acks(acks + 1);
    check_placed("Header at A - 2", -2, 1);
    expect_status("Header at A - 2, ACK", 3'b001, 65535, 0, 0);
    wait_quiet();
    status_read();
    expect_status("Header at A - 2, status read after the clear", 3'b000, 0, 0, 0);

    // Case M1: overflows at edges A and A + 1 are not carried
    phase("Case M1: dropped count at 65,535, drops at edges A - 1, A and A + 1 of a clearing status read");
    fill_drops("Case M1, before", 3'b000);
    board.unknown_cycles.delete();
    acks = board.acks_seen;
    board.push_config(clearing(no_action()), 1'b0);
    place_unknowns(distance, -1, 3);
    wait_acks(acks + 1);
    check_placed("Case M1", -1, 3);
    expect_status("Case M1, ACK", 3'b000, 65535, 0, 0);
    wait_quiet();
    status_read();
    expect_status("Case M1, status read after the clear", 3'b000, 3, 0, 0);

    // Unmatched FILL at edge A - 1
    phase("Dropped count at 65,535, a FILL that matches no fetch with its header at edge A - 1 of a clearing status read");
    fill_drops("Unmatched FILL, before", 3'b000);
    acks = board.acks_seen;
    board.push_config(clearing(no_action()), 1'b0);
    repeat (distance - 2) begin
      board.push_sync();
    end
    board.push_stray_fill(model.board_address(27'd9));
    wait_acks(acks + 1);
    if (model.drop_cycles.size() != 1 || model.drop_cycles[0] != ack_load_cycle - 1) begin
      flag_error("Unmatched FILL: its header did not transfer at edge A - 1");
    end
    expect_status("Unmatched FILL, ACK", 3'b000, 65535, 0, 0);
    wait_quiet();
    status_read();
    expect_status("Unmatched FILL, status read after the clear", 3'b000, 1, 0, 0);

    // Overflow while the last WRITEBACK beat and the ACK are held
    phase("Dropped count at 65,535, a clearing flush held by link_out_ready, drops at every edge");
    for (int index = 0; index < 3; index++) begin
      push_set(write_word(27'(2 + 5 * index), 1, random.next64()), write_word(27'(2 + 5 * index), 18, random.next64()),
               idle_request(), idle_request());
    end
    wait_quiet();
    fill_drops("Held flush, before", 3'b000);
    // The last beat is held until the flush has scanned every frame
    board.unknown_cycles.delete();
    board.writeback_hold = 200;
    board.ack_hold       = 5;
    settings             = '0;
    settings.flush       = 1'b1;
    acks                 = board.acks_seen;
    board.push_config(clearing(settings), 1'b0);
    push_unknowns(600);
    wait_acks(acks + 1);
    if (board.writeback_hold != 0 || ack_load_cycle != board.last_writeback_cycle ||
        board.received.header_cycle != ack_load_cycle + 6) begin
      flag_error($sformatf("Held flush: ACK loaded at edge %0d and transferred at %0d, expected the held WRITEBACK beat's edge %0d and 6 edges later",
                           ack_load_cycle, board.received.header_cycle, board.last_writeback_cycle));
    end
    expect_status("Held flush, ACK", 3'b001, 65535, 0, 0);
    wait_quiet();
    carried = unknowns_between(ack_load_cycle - 1, cycle);
    status_read();
    expect_status("Held flush, status read after the clear", 3'b000, carried, 0, 0);

    // Flag set after edge A + 1 while the ACK waits
    phase("A clearing ACK held for 65,600 edges while drops at every edge pass 65,535 again");
    board.unknown_cycles.delete();
    board.ack_hold = 65600;
    acks           = board.acks_seen;
    board.push_config(clearing(no_action()), 1'b0);
    push_unknowns(distance + 65600);
    wait_acks(acks + 1);
    if (board.received.header_cycle != ack_load_cycle + 65601 ||
        unknowns_between(ack_load_cycle - 1, board.received.header_cycle - 2) <= 65535) begin
      flag_error($sformatf("Long-held ACK: transferred %0d edges after edge A with %0d drops counted in between",
                           board.received.header_cycle - ack_load_cycle,
                           unknowns_between(ack_load_cycle - 1, board.received.header_cycle - 2)));
    end
    expect_status("Long-held ACK", 3'b000, -1, 0, 0);
    wait_quiet();
    status_read();
    expect_status("Long-held ACK, status read after it", 3'b001, 65535, 0, 0);

    // Reset at edge A
    phase("Reset at edge A of a clearing status read with the dropped flag set");
    flags_reset_at_ack("Reset at edge A", distance, 0, 3'b001);

    // Disabled count
    phase("Disabled count at exactly 65,535 by four accesses in one cycle, then one more");
    settings                = '0;
    settings.disable_engine = 1'b1;
    send_config(settings);
    measure_ack_distance(distance);
    controller.free_while_disabled = 1'b1;
    push_accesses(65531, pages);
    wait_quiet(40000);
    status_read();
    expect_status("Disabled count at 65,531", 3'b000, -1, 0, 65531);
    push_accesses(4, pages);
    wait_quiet();
    status_read();
    expect_status("Disabled count at 65,535", 3'b000, -1, 0, 65535);
    push_accesses(1, pages);
    wait_quiet();
    status_read();
    expect_status("Disabled count past 65,535", 3'b100, -1, 0, 65535);
    controller.free_while_disabled = 1'b0;
    clear_behind_read("Clearing CONFIG at edge A + 1", distance, 1, 3'b100);

    phase("Disabled count at 65,534, then two accesses in one cycle");
    controller.free_while_disabled = 1'b1;
    push_accesses(65534, pages);
    wait_quiet(40000);
    status_read();
    expect_status("Disabled count at 65,534", 3'b000, 0, 0, 65534);
    push_accesses(2, pages);
    wait_quiet();
    status_read();
    expect_status("Disabled count 65,534 + 2", 3'b100, 0, 0, 65535);
    controller.free_while_disabled = 1'b0;
    clear_behind_read("Clearing CONFIG at edge A", distance, 0, 3'b100);

    // Reset at edge A + 1
    phase("Disabled count at 65,533, then four accesses in one cycle, then reset at edge A + 1");
    controller.free_while_disabled = 1'b1;
    push_accesses(65533, pages);
    wait_quiet(40000);
    status_read();
    expect_status("Disabled count at 65,533", 3'b000, 0, 0, 65533);
    push_accesses(4, pages);
    wait_quiet();
    status_read();
    expect_status("Disabled count 65,533 + 4", 3'b100, 0, 0, 65535);
    controller.free_while_disabled = 1'b0;
    flags_reset_at_ack("Reset at edge A + 1", distance, 1, 3'b100);
    status_read();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    string names;
    int    start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 120000;
    end
    trace = $test$plusargs("trace");
    foreach (rdata_expected[port]) begin
      rdata_expected[port] = '0;
    end
    foreach (queued_ring[index]) begin
      queued_ring[index] = 1'b0;
    end
    foreach (bank_latency[bank]) begin
      bank_latency[bank] = 0;
    end
    foreach (bank_port_seen[bank, port]) begin
      bank_port_seen[bank][port] = 1'b0;
    end
    foreach (bank_row_seen[bank, row]) begin
      bank_row_seen[bank][row] = 1'b0;
    end
    $display("pge_tb: built for %0d banks", NUM_BANKS);
    if (NUM_BANKS != 8 && NUM_BANKS != 16) begin
      report_error($sformatf("bench built for %0d banks, expected 8 or 16", NUM_BANKS));
    end

    random     = new(64'(seed) * 64'd7919 + 64'd17);
    clear_random = new(64'(seed) * 64'd15485863 + 64'd11);
    controller = new(64'(seed) * 64'd104729 + 64'd3);
    model      = new(64'h00C0_FFEE_0000_0000 + 64'(seed));
    board      = new(model, 64'h00C0_FFEE_0000_0000 + 64'(seed), 64'(seed) * 64'd1299709 + 64'd5);
    $display("pge_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // A comma-separated list runs its tests one after another
    names = {test_name, ","};
    start = 0;
    for (int index = 0; index < names.len(); index++) begin
      if (names[index] == ",") begin
        case (names.substr(start, index - 1))
          "workload": test_workload();
          "miss":     test_miss();
          "conflict": test_conflict();
          "config":   test_config();
          "reset":    test_reset();
          "review":   test_review();
          "random":   test_random();
          "flags":    test_flags();
          "fall_flush":   begin
            fall_flush(1'b1);
            fall_flush(1'b0);
          end
          "fall_window":  fall_window();
          "fall_disable": fall_disable();
          "fall_polling": fall_polling();
          default:    report_error($sformatf("unknown test %s", names.substr(start, index - 1)));
        endcase
        start = index + 1;
      end
    end

    wait_cycles(4);
    $display("pge_tb: %0d cycles, %0d captures, %0d fetches, %0d ACKs, %0d WRITEBACKs",
             cycle, captures, board.fetch_log.size(), board.acks_seen, board.writebacks_seen);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
