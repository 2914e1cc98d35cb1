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

  string           test_name        = "";
  int unsigned     seed             = 1;
  real             period_ns        = 0.943;
  longint          max_cycles       = 120000;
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
  bit [63:0]       rdata_expected [NUM_PORTS];
  bit              queued_ring [8];
  longint          latency_starts [$];

  // Stimulus
  generator_t      generator        = GEN_QUEUE;
  capture_set_t    stimulus [$];
  capture_set_t    driven           = '0;
  bit              driven_workload  = 1'b0;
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
  int              edges_since_request = 100;
  int              worst_stall_latency = 0;
  int              stall_latency_samples = 0;
  longint          stall_rise_cycle = 0;
  longint          last_stall_cycles = 0;
  int              worst_hit_latency = 0;
  int              bank_latency [NUM_BANKS];
  bit              bank_port_seen [NUM_BANKS][NUM_PORTS];
  longint          window_first_cycle = 0;
  longint          window_last_cycle  = 0;
  real             window_first_ns    = 0.0;
  real             window_last_ns     = 0.0;
  longint          window_accesses    = 0;
  longint          window_edges       = 0;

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
  function automatic bit [26:0] make_page(int tag, int set);
    bit [26:0] page;
    page = {22'(tag), 5'(set)};
    return page;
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

  task automatic push_set(request_t port0, request_t port1, request_t port2, request_t port3);
    capture_set_t requests;
    requests[0] = port0;
    requests[1] = port1;
    requests[2] = port2;
    requests[3] = port3;
    stimulus.push_back(requests);
  endtask

  task automatic push_idle(int count);
    repeat (count) begin
      push_set(idle_request(), idle_request(), idle_request(), idle_request());
    end
  endtask

  function automatic capture_set_t random_requests();
    capture_set_t requests;
    bit [15:0]    banks_used;
    bit [26:0]    page;
    bit [5:0]     word;
    int           earlier;
    banks_used = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      requests[port] = idle_request();
      requests[port].valid = random.chance(valid_percent);
      requests[port].write = random.chance(write_percent);
      if (port > 0 && random.chance(same_word_percent)) begin
        earlier = int'(random.below(port));
        requests[port].address = {requests[earlier].address[35:3], 3'(random.below(8))};
      end else begin
        page = page_pool[random.below(page_pool.size())];
        word = 6'(random.below(PAGE_WORDS));
        if (port > 0 && random.chance(same_bank_percent)) begin
          earlier = int'(random.below(port));
          word[3:0] = bank_of(requests[earlier].address);
        end
        if (distinct_banks) begin
          while (banks_used[word[3:0]]) begin
            word[3:0] = word[3:0] + 4'd1;
          end
        end
        requests[port].address = {page, word, 3'(random.below(8))};
      end
      banks_used[bank_of(requests[port].address)] = 1'b1;
    end
    return requests;
  endfunction

  // Port p takes bank (4p + step) mod 16, so the four ports never meet and
  // each port visits every bank
  function automatic capture_set_t workload_requests();
    capture_set_t requests;
    int           bank;
    int           row;
    bit [26:0]    page;
    for (int port = 0; port < NUM_PORTS; port++) begin
      bank = (4 * port + workload_step) % NUM_BANKS;
      row  = int'(random.below(4));
      page = page_pool[random.below(page_pool.size())];
      if (random.chance(50)) begin
        requests[port] = write_word(page, word_in_bank(bank, row), random.next64());
      end else begin
        requests[port] = read_word(page, word_in_bank(bank, row));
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
  endfunction

  function automatic void capture_edge(bit stall_now);
    bit [NUM_PORTS-1:0] queued;
    int                 valid_count;
    valid_count = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      valid_count += int'(driven[port].valid);
    end
    captures++;
    capture_pending     = 1'b0;
    edges_since_request = (valid_count > 0) ? 0 : edges_since_request + 1;

    queued = model.capture(driven, cycle);
    queued_ring[cycle % 8] = (queued != '0);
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
      for (int port = 0; port < NUM_PORTS; port++) begin
        capture_pending |= driven[port].valid;
      end
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        driven[port]       = idle_request();
        driven[port].valid = random.chance(50);
      end
      driven_workload = 1'b0;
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
    end
    if (stall_latency_samples == 0 || worst_stall_latency > 3) begin
      report_error($sformatf("stall latency %0d cycles over %0d samples, expected at most 3",
                             worst_stall_latency, stall_latency_samples));
    end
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
    for (int index = 0; index < 64; index++) begin
      pages.push_back(make_page((index < 32) ? 3 : 7, index % 32));
    end
    for (int index = 0; index < 64; index += 4) begin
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
      page_pool.push_back(make_page(12 + index, 7));
      page_pool.push_back(make_page(12 + index, 8));
      page_pool.push_back(make_page(12 + index, 9));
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
      pages[index] = make_page(2, index + 1);
    end
    other = make_page(5, 1);
    third = make_page(6, 1);

    push_set(read_word(pages[0], 0), read_word(pages[1], 1), read_word(pages[2], 2), read_word(pages[3], 3));
    push_set(read_word(other, 4), idle_request(), idle_request(), idle_request());
    wait_quiet();

    // Four writes to one word: the highest port stays
    phase("Four writes to one word: the highest port stays");
    push_set(write_word(pages[0], 7, random.next64()), write_word(pages[0], 7, random.next64()),
             write_word(pages[0], 7, random.next64()), write_word(pages[0], 7, random.next64()));
    push_set(idle_request(), idle_request(), read_word(pages[0], 7), idle_request());

    // Reads and writes mixed on one word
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
             write_word(pages[1], word_in_bank(9, 2), random.next64()), read_word(pages[2], word_in_bank(9, 3)));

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

  task automatic test_config();
    config_t   settings;
    bit [26:0] pages [$];
    bit [26:0] loaded [$];
    int        waited;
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
      page_pool.push_back(make_page(index, index));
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
  endtask

  // ===========================================================================
  // Test: reset alone at awkward times
  // ===========================================================================
  task automatic traffic_pool();
    page_pool.delete();
    for (int index = 0; index < 3; index++) begin
      page_pool.push_back(make_page(1 + index, 3));
      page_pool.push_back(make_page(1 + index, 4));
      page_pool.push_back(make_page(1 + index, 5 + index));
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

  task automatic test_reset();
    config_t settings;
    int      waited;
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
  endtask

  // ===========================================================================
  // Test: findings R12 to R16 of the design review
  // ===========================================================================
  task automatic test_review();
    config_t   settings;
    bit [26:0] page;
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
        page_pool.push_back(make_page(1 + tag + int'(random.below(2)), 3 * set + 1));
      end
    end
    page_pool.push_back(make_page(2, 30));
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
          status_read();
          generator = GEN_RANDOM;
        end
        1: begin
          settings       = '0;
          settings.flush = 1'b1;
          send_config(settings);
        end
        2: begin
          settings            = '0;
          settings.invalidate = 1'b1;
          send_config(settings);
        end
        3: begin
          base = 31'(random.below(4096)) << 4;
          size = 27'(16 + random.below(4000));
          send_config(window_setting(base, size));
        end
        4: begin
          settings                = '0;
          settings.disable_engine = 1'b1;
          send_config(settings);
          controller.free_while_disabled = 1'b1;
          wait_captures(20 + int'(random.below(40)));
          settings               = '0;
          settings.enable_engine = 1'b1;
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
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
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

    random     = new(64'(seed) * 64'd7919 + 64'd17);
    controller = new(64'(seed) * 64'd104729 + 64'd3);
    model      = new(64'h00C0_FFEE_0000_0000 + 64'(seed));
    board      = new(model, 64'h00C0_FFEE_0000_0000 + 64'(seed), 64'(seed) * 64'd1299709 + 64'd5);
    $display("pge_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "miss":     test_miss();
      "conflict": test_conflict();
      "config":   test_config();
      "reset":    test_reset();
      "review":   test_review();
      "random":   test_random();
      default:    report_error($sformatf("unknown test %s", test_name));
    endcase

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
