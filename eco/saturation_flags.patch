diff -ruN a/rtl/configuration.sv b/rtl/configuration.sv
--- a/rtl/configuration.sv
+++ b/rtl/configuration.sv
@@ -47,6 +47,8 @@
   logic                       drop_event;
   logic                       clear;
   logic                       drop_last;
+  logic [2:0]                 overflow;
+  logic [2:0]                 saturated;
 
   // =========================================================================
   // Pending CONFIG and the running action
@@ -158,6 +160,24 @@
     end
   end
 
-  assign status = {disabled_count, window_count, drop_count, 15'b0, enabled};
+  // =========================================================================
+  // Saturation flags
+  // =========================================================================
+
+  // A flag is set at the edge at which its counter would pass 65,535. The
+  // clear makes every flag 0, because the new counts are then exact.
+  assign overflow[0] = drop_event && drop_count == SATURATED;
+  assign overflow[1] = window_event && window_count == SATURATED;
+  assign overflow[2] = disabled_total[COUNTER_BITS];
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      saturated <= '0;
+    end else begin
+      saturated <= saturated | overflow;
+    end
+  end
+
+  assign status = {disabled_count, window_count, drop_count, 12'b0, saturated, enabled};
 
 endmodule
diff -ruN a/tb/pge_reference.sv b/tb/pge_reference.sv
--- a/tb/pge_reference.sv
+++ b/tb/pge_reference.sv
@@ -118,6 +118,11 @@
     return (value > 65535) ? 16'hFFFF : value[15:0];
   endfunction
 
+  // Saturation flag of a count kept in full
+  function automatic bit saturated(int unsigned value);
+    return value > 65535;
+  endfunction
+
   // ===========================================================================
   // Pseudo-random source
   // ===========================================================================
@@ -585,14 +590,22 @@
       end
     endfunction
 
-    // Checks an ACK's status register against the counts
+    // Checks an ACK's status register against the counts. The counts are
+    // kept in full since the last clear or reset, so a flag is expected
+    // once its count has passed 65,535.
     function void check_status(bit [63:0] status, int unsigned drops, int unsigned window_accesses,
                                int unsigned disabled_accesses);
+      bit [3:1] flags;
+      flags = {saturated(disabled_accesses), saturated(window_accesses), saturated(drops)};
       if (status[0] !== enabled) begin
         report_error($sformatf("ACK status enabled bit is %0b, expected %0b", status[0], enabled));
       end
-      if (status[15:1] !== '0) begin
-        report_error($sformatf("ACK status bits 15:1 are %h, expected 0", status[15:1]));
+      if (status[3:1] !== flags) begin
+        report_error($sformatf("ACK saturation flags 3:1 are %3b, expected %3b (exact counts %0d, %0d, %0d)",
+                               status[3:1], flags, drops, window_accesses, disabled_accesses));
+      end
+      if (status[15:4] !== '0) begin
+        report_error($sformatf("ACK status bits 15:4 are %h, expected 0", status[15:4]));
       end
       if (status[31:16] !== saturate16(drops)) begin
         report_error($sformatf("ACK dropped-packet count is %0d, expected %0d",
diff -ruN a/tb/pge_tb.sv b/tb/pge_tb.sv
--- a/tb/pge_tb.sv
+++ b/tb/pge_tb.sv
@@ -1307,9 +1307,10 @@
       end
     end
     status_read();
-    if (board.last_status[63:16] != '0) begin
-      report_error($sformatf("counts %0d, %0d and %0d after a clear, expected 0", board.last_status[31:16],
-                             board.last_status[47:32], board.last_status[63:48]));
+    if (board.last_status[63:16] != '0 || board.last_status[3:1] != '0) begin
+      report_error($sformatf("counts %0d, %0d and %0d and flags %3b after a clear, expected 0",
+                             board.last_status[31:16], board.last_status[47:32], board.last_status[63:48],
+                             board.last_status[3:1]));
     end
     if (frames_kept && model.enabled) begin
       logged = board.fetch_log.size();
@@ -1813,8 +1814,8 @@
     board.hold_ready = 1'b0;
     wait_cycles(8);
     bring_up(31'h0000_0400, 27'd512);
-    if (board.last_status[63:16] != '0) begin
-      report_error($sformatf("%s: counts not zero after the reset", name));
+    if (board.last_status[63:16] != '0 || board.last_status[3:1] != '0) begin
+      report_error($sformatf("%s: counts or flags not zero after the reset", name));
     end
   endtask
 
@@ -2435,9 +2436,372 @@
   endtask
 
   // ===========================================================================
+  // Test: saturation flags of the status counters
+  // ===========================================================================
+  // Fails the run at once, since a wrong flag would be hidden by later clears
+  function automatic void flag_error(string message);
+    report_error(message);
+    $error("%s", message);
+  endfunction
+
+  // A count below 0 is not checked
+  function automatic void expect_status(string name, bit [3:1] flags, int drops, int window_accesses,
+                                        int disabled_accesses);
+    string     fields [3];
+    int        counts [3];
+    bit [15:0] count;
+    fields = '{"dropped", "out-of-window", "disabled"};
+    counts = '{drops, window_accesses, disabled_accesses};
+    for (int field = 0; field < 3; field++) begin
+      count = board.last_status[16 * field + 16 +: 16];
+      if (board.last_status[field + 1] !== flags[field + 1]) begin
+        flag_error($sformatf("%s: %s flag is %0b with the count at %0d, expected %0b", name, fields[field],
+                             board.last_status[field + 1], count, flags[field + 1]));
+      end
+      if (counts[field] >= 0 && count != 16'(counts[field])) begin
+        flag_error($sformatf("%s: %s count is %0d, expected %0d", name, fields[field], count, counts[field]));
+      end
+    end
+  endfunction
+
+  // Up to four accesses an edge on the lowest ports
+  task automatic push_accesses(int count, bit [26:0] pages [$]);
+    capture_set_t requests;
+    bit [26:0]    page;
+    int           step;
+    step = 0;
+    while (count > 0) begin
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        page = pages[(step + port) % pages.size()];
+        if (port >= count) begin
+          requests[port] = idle_request();
+        end else if ((step + port) % 2 == 0) begin
+          requests[port] = read_word(page, 4 * port + step % 4);
+        end else begin
+          requests[port] = write_word(page, 4 * port + step % 4, random.next64());
+        end
+      end
+      stimulus.push_back(requests);
+      count -= (count < NUM_PORTS) ? count : NUM_PORTS;
+      step++;
+    end
+  endtask
+
+  // The quiet test scans the whole inbound queue, so a long queue of
+  // headers is left to drain first
+  task automatic wait_inbound_empty(int timeout);
+    int waited;
+    waited = 0;
+    while (board.in_queue.size() != 0) begin
+      @(tick_done);
+      if (++waited > timeout) begin
+        report_error("time-out waiting for the inbound queue to drain");
+        return;
+      end
+    end
+  endtask
+
+  task automatic fill_drops(string name, bit [3:1] flags);
+    int needed;
+    needed = 65535 - int'(model.dropped_count);
+    if (needed < 0) begin
+      flag_error($sformatf("%s: %0d drops already counted", name, model.dropped_count));
+    end
+    push_unknowns(needed);
+    wait_inbound_empty(needed + 1000);
+    wait_quiet();
+    status_read();
+    expect_status(name, flags, 65535, -1, -1);
+  endtask
+
+  // Behind a CONFIG whose header is the last inbound beat: SYNC headers,
+  // which are not counted, then unknown headers from edge A + first_offset
+  task automatic place_unknowns(int distance, int first_offset, int count);
+    repeat (distance + first_offset - 1) begin
+      board.push_sync();
+    end
+    push_unknowns(count);
+  endtask
+
+  function automatic void check_placed(string name, int first_offset, int count);
+    longint first;
+    first = ack_load_cycle + first_offset;
+    if (unknowns_between(0, first - 1) != 0 || unknowns_between(first, first + count - 1) != count) begin
+      flag_error($sformatf("%s: unknown headers not at edges A %0d to A %0d", name, first_offset,
+                           first_offset + count - 1));
+    end
+  endfunction
+
+  // Clearing status read with the logic entering reset at edge A + offset
+  // and link_out_ready high
+  task automatic flags_reset_at_ack(string name, int distance, int offset, bit [3:1] flags);
+    int     acks;
+    longint entry;
+    bit     delivered;
+    wait_quiet();
+    acks  = board.acks_seen;
+    entry = board.last_config_cycle;
+    board.push_config(clearing(no_action()), 1'b0);
+    wait_config_header(entry);
+    entry = board.last_config_cycle + distance + offset;
+    wait_cycles(int'(entry - 3 - cycle));
+    rst_n = 1'b0;
+    wait_cycles(int'(entry - cycle));
+    if (!logic_in_reset) begin
+      flag_error($sformatf("%s: the logic is not in reset at edge A + %0d", name, offset));
+    end
+
+    delivered = offset >= 1;
+    if (board.acks_seen - acks != int'(delivered)) begin
+      flag_error($sformatf("%s: %0d ACKs received, expected %0d", name, board.acks_seen - acks, delivered));
+    end
+    if (delivered) begin
+      expect_status({name, ", ACK"}, flags, -1, -1, -1);
+    end
+    wait_cycles(2);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    bring_up(31'h0000_3000, 27'd16);
+    expect_status({name, ", first ACK after the reset"}, 3'b000, 0, 0, 0);
+  endtask
+
+  // Status read, then a clearing CONFIG whose header transfers at edge
+  // A + offset of the first, on a quiet engine with the controller stopped
+  task automatic clear_behind_read(string name, int distance, int offset, bit [3:1] flags);
+    int     acks;
+    longint first_ack;
+    wait_quiet();
+    acks = board.acks_seen;
+    board.push_config(no_action(), 1'b0);
+    repeat (distance + offset - 1) begin
+      board.push_sync();
+    end
+    board.push_config(clearing(no_action()), 1'b0);
+    wait_acks(acks + 1);
+    first_ack = ack_load_cycle;
+    expect_status({name, ", first ACK"}, flags, -1, -1, -1);
+    wait_acks(acks + 2);
+    if (board.last_config_cycle - first_ack != longint'(offset)) begin
+      flag_error($sformatf("%s: clearing CONFIG header %0d edges after edge A, expected %0d", name,
+                           board.last_config_cycle - first_ack, offset));
+    end
+    expect_status({name, ", ACK of the clearing CONFIG"}, flags, -1, -1, -1);
+    wait_quiet();
+    status_read();
+    expect_status({name, ", status read after the clear"}, 3'b000, 0, 0, 0);
+  endtask
+
+  task automatic test_flags();
+    config_t   settings;
+    bit [26:0] outside [$];
+    bit [26:0] pages [$];
+    longint    first;
+    longint    last;
+    int        acks;
+    int        distance;
+    int        carried;
+    max_cycles += 1100000;
+    board.latency           = 8;
+    board.ready_low_percent = 0;
+    board.gap_percent       = 0;
+    controller.skip_percent = 0;
+    start_engine(31'h0000_3000, 27'd16);
+    for (int index = 0; index < 4; index++) begin
+      outside.push_back(make_page(1 + index, 4 * index + 2));
+      pages.push_back(make_page(index, 5 * index));
+    end
+
+    // Out-of-window and dropped counts at exactly 65,535
+    phase("Out-of-window and dropped counts brought to exactly 65,535 together");
+    controller.late_stop = 1'b1;
+    push_accesses(65535, outside);
+    push_unknowns(65535);
+    wait_quiet(800000);
+    status_read();
+    expect_status("Counts at 65,535", 3'b000, 65535, 65535, 0);
+
+    // Waiting CONFIG and dropped CONFIG
+    phase("A CONFIG waits while the 65,536th out-of-window access is counted, and a clearing CONFIG behind it is dropped");
+    push_accesses(1, outside);
+    wait_stimulus_done(first, last);
+    acks = board.acks_seen;
+    board.push_config(no_action(), 1'b0);
+    board.push_config(clearing(no_action()), 1'b1);
+    wait_acks(acks + 1);
+    if (board.last_config_cycle > last + 6) begin
+      flag_error($sformatf("Waiting CONFIG: headers up to edge %0d, after the access of edge %0d left its drain",
+                           board.last_config_cycle, last));
+    end
+    expect_status("Waiting CONFIG, ACK", 3'b011, 65535, 65535, 0);
+    wait_quiet();
+    status_read();
+    expect_status("Dropped clearing CONFIG", 3'b011, 65535, 65535, 0);
+    controller.late_stop = 1'b0;
+
+    // Bit 5 alone
+    phase("Both flags cleared by bit 5 alone");
+    send_config(clearing(no_action()));
+    expect_status("Clearing ACK", 3'b011, 65535, 65535, 0);
+    wait_quiet();
+    status_read();
+    expect_status("After the clear", 3'b000, 0, 0, 0);
+
+    // Overflow at edge A - 1
+    phase("Dropped count at 65,535, the next drop's header at edge A - 2 of a clearing status read");
+    measure_ack_distance(distance);
+    fill_drops("Header at A - 2, before", 3'b000);
+    board.unknown_cycles.delete();
+    acks = board.acks_seen;
+    board.push_config(clearing(no_action()), 1'b0);
+    place_unknowns(distance, -2, 1);
+    wait_acks(acks + 1);
+    check_placed("Header at A - 2", -2, 1);
+    expect_status("Header at A - 2, ACK", 3'b001, 65535, 0, 0);
+    wait_quiet();
+    status_read();
+    expect_status("Header at A - 2, status read after the clear", 3'b000, 0, 0, 0);
+
+    // Case M1: overflows at edges A and A + 1 are not carried
+    phase("Case M1: dropped count at 65,535, drops at edges A - 1, A and A + 1 of a clearing status read");
+    fill_drops("Case M1, before", 3'b000);
+    board.unknown_cycles.delete();
+    acks = board.acks_seen;
+    board.push_config(clearing(no_action()), 1'b0);
+    place_unknowns(distance, -1, 3);
+    wait_acks(acks + 1);
+    check_placed("Case M1", -1, 3);
+    expect_status("Case M1, ACK", 3'b000, 65535, 0, 0);
+    wait_quiet();
+    status_read();
+    expect_status("Case M1, status read after the clear", 3'b000, 3, 0, 0);
+
+    // Unmatched FILL at edge A - 1
+    phase("Dropped count at 65,535, a FILL that matches no fetch with its header at edge A - 1 of a clearing status read");
+    fill_drops("Unmatched FILL, before", 3'b000);
+    acks = board.acks_seen;
+    board.push_config(clearing(no_action()), 1'b0);
+    repeat (distance - 2) begin
+      board.push_sync();
+    end
+    board.push_stray_fill(model.board_address(27'd9));
+    wait_acks(acks + 1);
+    if (model.drop_cycles.size() != 1 || model.drop_cycles[0] != ack_load_cycle - 1) begin
+      flag_error("Unmatched FILL: its header did not transfer at edge A - 1");
+    end
+    expect_status("Unmatched FILL, ACK", 3'b000, 65535, 0, 0);
+    wait_quiet();
+    status_read();
+    expect_status("Unmatched FILL, status read after the clear", 3'b000, 1, 0, 0);
+
+    // Overflow while the last WRITEBACK beat and the ACK are held
+    phase("Dropped count at 65,535, a clearing flush held by link_out_ready, drops at every edge");
+    for (int index = 0; index < 3; index++) begin
+      push_set(write_word(27'(2 + 5 * index), 1, random.next64()), write_word(27'(2 + 5 * index), 18, random.next64()),
+               idle_request(), idle_request());
+    end
+    wait_quiet();
+    fill_drops("Held flush, before", 3'b000);
+    // The last beat is held until the flush has scanned every frame
+    board.unknown_cycles.delete();
+    board.writeback_hold = 200;
+    board.ack_hold       = 5;
+    settings             = '0;
+    settings.flush       = 1'b1;
+    acks                 = board.acks_seen;
+    board.push_config(clearing(settings), 1'b0);
+    push_unknowns(600);
+    wait_acks(acks + 1);
+    if (board.writeback_hold != 0 || ack_load_cycle != board.last_writeback_cycle ||
+        board.received.header_cycle != ack_load_cycle + 6) begin
+      flag_error($sformatf("Held flush: ACK loaded at edge %0d and transferred at %0d, expected the held WRITEBACK beat's edge %0d and 6 edges later",
+                           ack_load_cycle, board.received.header_cycle, board.last_writeback_cycle));
+    end
+    expect_status("Held flush, ACK", 3'b001, 65535, 0, 0);
+    wait_quiet();
+    carried = unknowns_between(ack_load_cycle - 1, cycle);
+    status_read();
+    expect_status("Held flush, status read after the clear", 3'b000, carried, 0, 0);
+
+    // Flag set after edge A + 1 while the ACK waits
+    phase("A clearing ACK held for 65,600 edges while drops at every edge pass 65,535 again");
+    board.unknown_cycles.delete();
+    board.ack_hold = 65600;
+    acks           = board.acks_seen;
+    board.push_config(clearing(no_action()), 1'b0);
+    push_unknowns(distance + 65600);
+    wait_acks(acks + 1);
+    if (board.received.header_cycle != ack_load_cycle + 65601 ||
+        unknowns_between(ack_load_cycle - 1, board.received.header_cycle - 2) <= 65535) begin
+      flag_error($sformatf("Long-held ACK: transferred %0d edges after edge A with %0d drops counted in between",
+                           board.received.header_cycle - ack_load_cycle,
+                           unknowns_between(ack_load_cycle - 1, board.received.header_cycle - 2)));
+    end
+    expect_status("Long-held ACK", 3'b000, -1, 0, 0);
+    wait_quiet();
+    status_read();
+    expect_status("Long-held ACK, status read after it", 3'b001, 65535, 0, 0);
+
+    // Reset at edge A
+    phase("Reset at edge A of a clearing status read with the dropped flag set");
+    flags_reset_at_ack("Reset at edge A", distance, 0, 3'b001);
+
+    // Disabled count
+    phase("Disabled count at exactly 65,535 by four accesses in one cycle, then one more");
+    settings                = '0;
+    settings.disable_engine = 1'b1;
+    send_config(settings);
+    measure_ack_distance(distance);
+    controller.free_while_disabled = 1'b1;
+    push_accesses(65531, pages);
+    wait_quiet(40000);
+    status_read();
+    expect_status("Disabled count at 65,531", 3'b000, -1, 0, 65531);
+    push_accesses(4, pages);
+    wait_quiet();
+    status_read();
+    expect_status("Disabled count at 65,535", 3'b000, -1, 0, 65535);
+    push_accesses(1, pages);
+    wait_quiet();
+    status_read();
+    expect_status("Disabled count past 65,535", 3'b100, -1, 0, 65535);
+    controller.free_while_disabled = 1'b0;
+    clear_behind_read("Clearing CONFIG at edge A + 1", distance, 1, 3'b100);
+
+    phase("Disabled count at 65,534, then two accesses in one cycle");
+    controller.free_while_disabled = 1'b1;
+    push_accesses(65534, pages);
+    wait_quiet(40000);
+    status_read();
+    expect_status("Disabled count at 65,534", 3'b000, 0, 0, 65534);
+    push_accesses(2, pages);
+    wait_quiet();
+    status_read();
+    expect_status("Disabled count 65,534 + 2", 3'b100, 0, 0, 65535);
+    controller.free_while_disabled = 1'b0;
+    clear_behind_read("Clearing CONFIG at edge A", distance, 0, 3'b100);
+
+    // Reset at edge A + 1
+    phase("Disabled count at 65,533, then four accesses in one cycle, then reset at edge A + 1");
+    controller.free_while_disabled = 1'b1;
+    push_accesses(65533, pages);
+    wait_quiet(40000);
+    status_read();
+    expect_status("Disabled count at 65,533", 3'b000, 0, 0, 65533);
+    push_accesses(4, pages);
+    wait_quiet();
+    status_read();
+    expect_status("Disabled count 65,533 + 4", 3'b100, 0, 0, 65535);
+    controller.free_while_disabled = 1'b0;
+    flags_reset_at_ack("Reset at edge A + 1", distance, 1, 3'b100);
+    status_read();
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
   initial begin
+    string names;
+    int    start;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2468,16 +2832,25 @@
     board      = new(model, 64'h00C0_FFEE_0000_0000 + 64'(seed), 64'(seed) * 64'd1299709 + 64'd5);
     $display("pge_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
-    case (test_name)
-      "workload": test_workload();
-      "miss":     test_miss();
-      "conflict": test_conflict();
-      "config":   test_config();
-      "reset":    test_reset();
-      "review":   test_review();
-      "random":   test_random();
-      default:    report_error($sformatf("unknown test %s", test_name));
-    endcase
+    // A comma-separated list runs its tests one after another
+    names = {test_name, ","};
+    start = 0;
+    for (int index = 0; index < names.len(); index++) begin
+      if (names[index] == ",") begin
+        case (names.substr(start, index - 1))
+          "workload": test_workload();
+          "miss":     test_miss();
+          "conflict": test_conflict();
+          "config":   test_config();
+          "reset":    test_reset();
+          "review":   test_review();
+          "random":   test_random();
+          "flags":    test_flags();
+          default:    report_error($sformatf("unknown test %s", names.substr(start, index - 1)));
+        endcase
+        start = index + 1;
+      end
+    end
 
     wait_cycles(4);
     $display("pge_tb: %0d cycles, %0d captures, %0d fetches, %0d ACKs, %0d WRITEBACKs",
diff -ruN a/tb/plusargs.txt b/tb/plusargs.txt
--- a/tb/plusargs.txt
+++ b/tb/plusargs.txt
@@ -3,7 +3,7 @@
 +test=conflict
 +test=config
 +test=reset
-+test=review
++test=review,flags
 +test=random +seed=1
 +test=random +seed=2
 +test=random +seed=3
