--- a/tb/lpc_tb.sv
+++ b/tb/lpc_tb.sv
@@ -408,6 +408,18 @@
   bit status_value = 0;
   longint status_sure_after = 0;
 
+  // STATUS.COUNTER_SATURATED may be 1, and must be 1 for a request raised at or after saturated_from.
+  // Per counter, the limit may have been reached, or surely has, since the counter's last load.
+  bit saturated_may = 0;
+  longint saturated_from = NEVER;
+  bit limit_may[COUNTERS] = '{default: 0};
+  bit limit_sure[COUNTERS] = '{default: 0};
+  int reg_abandoned = 0;
+  int reg_acked_in_reset = 0;
+  int reg_busy_resets = 0;
+  int reg_watch = -1;                         // request whose raising edge is recorded
+  longint reg_watch_raised = -1;
+
   typedef struct {
     longint early;
     longint late;
@@ -1155,6 +1167,8 @@
     load_value[counter] = value;
     load_start[counter] = start;
     load_end[counter] = stop;
+    limit_may[counter] = 0;
+    limit_sure[counter] = 0;
     if (counter == FORWARDED_READS) begin
       reads_since_clear = 0;
       fetches_since_clear = 0;
@@ -1202,6 +1216,62 @@
     if (value < lower || value > upper)
       fail($sformatf("counter at %h reads %h, expected %h to %h", REG_COUNTERS + 4 * counter, value, 32'(lower),
                      32'(upper)));
+    if (value == COUNTER_LIMIT && saturated_from > t_ack) begin
+      saturated_may = 1;
+      saturated_from = t_ack + 1;
+    end
+  endfunction
+
+  // COUNTER_SATURATED REFERENCE
+  function automatic bit counter_write_pending(int counter);
+    if (reg_state != REG_WAIT || !reg_current.write)
+      return 0;
+    return reg_current.address == REG_COUNTERS + 16'(4 * counter) ||
+           (reg_current.address == REG_CONTROL && reg_current.data[1]);
+  endfunction
+
+  // The bound of a counter without its event list, to skip counters far below the limit.
+  function automatic longint counter_bound(int counter);
+    longint bound = longint'(load_value[counter]) + events[counter].size();
+    if (counter >= PLAIN_PAIRS)
+      bound += pending_write_count + orphan_count + orphan_slack;
+    if (counter == FORWARDED_READS)
+      bound = longint'(load_value[counter]) + reads_since_clear;
+    return bound;
+  endfunction
+
+  // Runs at every clk_cfg edge before a new request is raised. A counter that surely holds the limit
+  // in this clk_cfg cycle, with no load that may act in it, sets the bit at the next edge, in time
+  // for a request raised from now on.
+  function automatic void saturation_tick();
+    for (int i = 0; i < COUNTERS; i++) begin
+      longint lower;
+      longint upper;
+      if (!limit_sure[i] && counter_bound(i) >= longint'(COUNTER_LIMIT)) begin
+        counter_range(i, cycle, cycle, lower, upper);
+        if (upper == longint'(COUNTER_LIMIT))
+          limit_may[i] = 1;
+        if (lower == longint'(COUNTER_LIMIT) && cycle > load_end[i])
+          limit_sure[i] = 1;
+      end
+      if (limit_may[i] || limit_sure[i])
+        saturated_may = 1;
+      if (limit_sure[i] && !counter_write_pending(i) && cycle > load_end[i] && saturated_from > cycle)
+        saturated_from = cycle;
+    end
+  endfunction
+
+  function automatic void check_status(logic [31:0] value, longint t_request, longint t_ack);
+    if (value[31:2] != 0)
+      fail($sformatf("STATUS reads %h, bits 31:2 set", value));
+    if (t_request >= status_sure_after && value[0] != status_value)
+      fail($sformatf("STATUS.DIV_SYNC_ERROR reads %b, expected %b", value[0], status_value));
+    if (t_request >= saturated_from && !value[1])
+      fail("STATUS.COUNTER_SATURATED reads 0 after a counter held 0xFFFF_FFFF, expected 1");
+    if (!saturated_may && value[1])
+      fail("STATUS.COUNTER_SATURATED reads 1, but no counter can have held 0xFFFF_FFFF since the bit was cleared");
+    if (value[1] && saturated_from > t_ack)
+      saturated_from = t_ack + 1;
   endfunction
 
   function automatic void check_register(logic [15:0] address, logic [31:0] value, longint t_request, longint t_ack);
@@ -1214,12 +1284,8 @@
       REG_CONTROL: expected = control_value & 32'h1;
       REG_ENABLE: expected = enable_value & ENABLE_MASK;
       REG_STATUS: begin
-        if (t_request < status_sure_after) begin
-          if (value[31:1] != 0)
-            fail($sformatf("STATUS reads %h", value));
-          return;
-        end
-        expected = 32'(status_value);
+        check_status(value, t_request, t_ack);
+        return;
       end
       REG_ID: expected = ID_VALUE;
       default: expected = 0;
@@ -1233,6 +1299,15 @@
   endfunction
 
   function automatic void register_done(reg_op_t op, logic [31:0] value, longint t_request, longint t_ack);
+    // An ack between the assertion of rst_cfg_n and E4 ends a request whose effect the reset undoes,
+    // and the reference already holds the reset values.
+    if (!rst_cfg_n) begin
+      reg_acked_in_reset++;
+      if (op.write && value != 0)
+        fail($sformatf("reg_rdata is %h in the ack of a write", value));
+      reg_results[op.id] = value;
+      return;
+    end
     if (!op.write) begin
       check_register(op.address, value, t_request, t_ack);
       reg_results[op.id] = value;
@@ -1255,14 +1330,26 @@
         enable_value = op.data & ENABLE_MASK;
         add_setting(t_request, t_ack + 12);
       end
-      REG_STATUS:
+      REG_STATUS: begin
         if (op.data[0]) begin
           status_value = 0;
           status_sure_after = t_ack + 1;
         end
+        if (op.data[1]) begin
+          saturated_may = 0;
+          saturated_from = NEVER;
+          saturation_tick();
+        end
+      end
       default:
-        if (op.address >= REG_COUNTERS && op.address <= REG_COUNTERS + 4 * (COUNTERS - 1) && op.address[1:0] == 0)
+        if (op.address >= REG_COUNTERS && op.address <= REG_COUNTERS + 4 * (COUNTERS - 1) && op.address[1:0] == 0) begin
           load_counter((op.address - REG_COUNTERS) / 4, op.data, t_request, t_ack + 4);
+          if (op.data == COUNTER_LIMIT) begin
+            saturated_may = 1;
+            if (saturated_from > t_ack)
+              saturated_from = t_ack + 1;
+          end
+        end
     endcase
   endfunction
 
@@ -1294,6 +1381,7 @@
       if (ack && reg_state == REG_DROP)
         fail("reg_ack high for more than one clk_cfg cycle");
     end
+    saturation_tick();
     case (reg_state)
       REG_IDLE: begin
         if (reg_gap > 0)
@@ -1307,6 +1395,8 @@
           reg_state = REG_WAIT;
           reg_wait = 0;
           reg_request_cycle = cycle;
+          if (reg_current.id == reg_watch)
+            reg_watch_raised = cycle;
         end
         if (!reg_req)
           register_idle_fields();
@@ -1315,6 +1405,13 @@
         if (ack) begin
           register_done(reg_current, reg_rdata, reg_request_cycle, cycle);
           reg_state = REG_DROP;
+        end else if (!rst_cfg_n && in_window(CFG, cfg_count, 0)) begin
+          // The block ignores requests in reset, so a request left without its ack is dropped there,
+          // as a requester reset with the block would.
+          reg_abandoned++;
+          reg_results[reg_current.id] = 32'hDEAD_DEAD;
+          reg_req = 0;
+          reg_state = REG_IDLE;
         end else if (++reg_wait > 64) begin
           fail($sformatf("no reg_ack within 64 clk_cfg cycles for register %h", reg_current.address));
           reg_results[reg_current.id] = 32'hDEAD_DEAD;
--- a/tb/lpc_tb_pkg.sv
+++ b/tb/lpc_tb_pkg.sv
@@ -4,7 +4,7 @@
   typedef logic [511:0] access_t;
 
   localparam int DEPTH = 32;                  // ADDRESS_MATCH_DEPTH of this build
-  localparam logic [31:0] ID_VALUE = 32'h4C50_0220;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_0320;
   localparam logic [31:0] CONTROL_RESET = 32'h1;
   localparam logic [31:0] ENABLE_RESET = 32'h7E;
   localparam logic [31:0] ENABLE_MASK = 32'h7E;
--- a/tb/lpc_tb_tests.svh
+++ b/tb/lpc_tb_tests.svh
@@ -89,6 +89,8 @@
           scheduler_reset();
       end
       default: begin
+        if (reg_state == REG_WAIT)
+          reg_busy_resets++;
         rst_cfg_n = 0;
         reset_assert[CFG] = cfg_count;
         reset_release[CFG] = NEVER;
@@ -97,6 +99,8 @@
         add_setting(cycle, cycle + 32);
         status_value = 0;
         status_sure_after = NEVER;
+        saturated_may = 0;
+        saturated_from = NEVER;
         for (int i = 0; i < COUNTERS; i++)
           load_counter(i, 0, cycle, NEVER);
         orphan_slack = 0;
@@ -1319,9 +1323,41 @@
     delay_max = round_trip_limit;
   endtask
 
+  // Requests still queued when rst_cfg_n is asserted are never raised.
+  function automatic void drop_queued_requests();
+    foreach (reg_queue[i])
+      reg_results[reg_queue[i].id] = 32'hDEAD_DEAD;
+    reg_queue.delete();
+  endfunction
+
+  // The request queued before the release must be raised at the first clk_cfg edge after it. STATUS
+  // must read 0, and so must a counter unless traffic may have added events since the release.
+  task automatic first_request_after_reset(logic [15:0] address, bit traffic_on);
+    logic [31:0] value;
+    longint released;
+    int id = reg_post(0, address, 0);
+    release_reset(CFG);
+    released = cycle;
+    reg_collect(id, value);
+    if (reg_watch_raised < released || reg_watch_raised > released + 4)
+      fail($sformatf("first request after rst_cfg_n raised at %0d, released at %0d", reg_watch_raised, released));
+    if (value != 0 && (address == REG_STATUS || !traffic_on))
+      fail($sformatf("first request after rst_cfg_n reads %h at %h, expected 0", value, address));
+  endtask
+
+  bit reset_reads_running = 0;
+
+  task automatic reads_until_reset();
+    while (rst_cfg_n)
+      register_check(chance(50) ? REG_STATUS : counter_address(random_range(0, COUNTERS - 1)));
+    reset_reads_running = 0;
+  endtask
+
   task automatic test_reset_cfg();
+    logic [31:0] value;
     make_pool(24);
     for (int phase = 0; phase < 4; phase++) begin
+      int saturated = (3 - phase % 3) % 3;
       set_encodings(1, phase % 2 ? 32'h54 : 32'h28);
       fork
         traffic(100000, 50);
@@ -1333,16 +1369,57 @@
         register_write(counter_address(i), COUNTER_LIMIT - 32'((i + phase) % 3));
       wait_cycles(60);
       check_all_registers();
-      align_phase(phase);
+      register_read(REG_STATUS, value);
+      if (!value[1])
+        fail($sformatf("STATUS reads %h with counters at the limit", value));
+
+      // In odd phases a read is waiting for its ack when the reset is asserted.
+      if (phase % 2) begin
+        reset_reads_running = 1;
+        fork
+          reads_until_reset();
+        join_none
+        do
+          @(tick_done);
+        while (!(reg_state == REG_WAIT && cycle - reg_request_cycle == phase));
+      end else begin
+        align_phase(phase);
+      end
       assert_reset(CFG);
+      drop_queued_requests();
       wait_cycles(32);
-      release_reset(CFG);
+      while (reset_reads_running)
+        @(tick_done);
+      first_request_after_reset(phase < 2 ? REG_STATUS : counter_address(saturated), 1);
       check_all_registers();
       wait_cycles(100);
       stop_traffic();
       wait_quiet();
       check_all_registers();
     end
+
+    // at rest, one counter at the limit and the port idle
+    for (int round = 0; round < 4; round++) begin
+      int counter = round * 3;
+      wait_quiet();
+      register_write(counter_address(counter), COUNTER_LIMIT);
+      expect_status(32'h2, "counter loaded with the limit before rst_cfg_n");
+      wait_port_idle();
+      wait_cycles(8);
+      align_phase(round);
+      assert_reset(CFG);
+      wait_cycles(32);
+      first_request_after_reset(round % 2 ? counter_address(counter) : REG_STATUS, 0);
+      register_read(round % 2 ? REG_STATUS : counter_address(counter), value);
+      if (value != 0)
+        fail($sformatf("second request after rst_cfg_n reads %h, expected 0", value));
+      check_all_registers();
+    end
+    note($sformatf("rst_cfg_n asserted %0d times while a request waited for its ack, %0d of them acked in the reset and %0d dropped",
+                   reg_busy_resets, reg_acked_in_reset, reg_abandoned));
+    if (reg_busy_resets < 2)
+      fail("fewer than two register requests were waiting for their ack when rst_cfg_n was asserted");
+
     register_write(REG_CONTROL, 32'h3);
     traffic(300, 50);
     wait_quiet();
@@ -1686,6 +1763,302 @@
     check_all_registers();
   endtask
 
+  // COUNTER_SATURATED
+  // Queues a request that is raised at the next clk_cfg edge when the port is idle.
+  function automatic int reg_post(bit write, logic [15:0] address, logic [31:0] data);
+    int id = reg_next_id++;
+    reg_queue.push_back('{write: write, address: address, data: data, id: id});
+    reg_watch = id;
+    reg_watch_raised = -1;
+    return id;
+  endfunction
+
+  task automatic reg_collect(int id, output logic [31:0] value);
+    while (!reg_results.exists(id))
+      @(tick_done);
+    value = reg_results[id];
+    reg_results.delete(id);
+  endtask
+
+  task automatic wait_port_idle();
+    while (reg_state != REG_IDLE || reg_gap != 0 || reg_queue.size() != 0)
+      @(tick_done);
+  endtask
+
+  task automatic expect_status(logic [31:0] expected, string what);
+    logic [31:0] value;
+    register_read(REG_STATUS, value);
+    if (value != expected)
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, value, expected));
+  endtask
+
+  task automatic clear_saturated_bit();
+    register_write(REG_CONTROL, 32'h3);
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "counters cleared and bit 1 written with 1");
+  endtask
+
+  // One event of the counter, which must be WRITE_PAIRS or READ_PAIRS, queued so that the request
+  // is taken at the clk_mc edge two cycles later.
+  function automatic void request_event(int counter);
+    if (counter == WRITE_PAIRS)
+      enqueue_write(fresh_pair(), make_pair(0));
+    else
+      void'(enqueue_read(fresh_pair()));
+  endfunction
+
+  // Loads of the limit, followed by a STATUS read, a write of 1 to bit 1, a load below the limit and
+  // COUNTER_CLEAR, each as the very next request.
+  task automatic saturated_by_load(int counter);
+    logic [15:0] address = counter_address(counter);
+    logic [31:0] below = random32() >> 1;
+    clear_saturated_bit();
+
+    register_write(address, COUNTER_LIMIT);
+    expect_status(32'h2, "first read after a load of 0xFFFF_FFFF");
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h2, "bit 1 written with 1 while the counter holds the limit");
+    register_write(REG_STATUS, 32'h2);
+    register_check(address);
+    register_write(address, below);
+    expect_status(32'h2, "counter loaded below the limit");
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "bit 1 written with 1 after the counter left the limit");
+
+    // the limit, then straight away a load below it or COUNTER_CLEAR
+    register_write(address, COUNTER_LIMIT);
+    register_write(address, below);
+    expect_status(32'h2, "load of the limit followed by a load below it");
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "bit 1 written with 1 after the second load");
+    register_write(address, COUNTER_LIMIT);
+    register_write(REG_CONTROL, 32'h3);
+    expect_status(32'h2, "load of the limit followed by COUNTER_CLEAR");
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "bit 1 written with 1 after COUNTER_CLEAR");
+    register_check(address);
+  endtask
+
+  // Events one at a time from two below the limit.
+  task automatic saturated_by_events(int counter);
+    load_at_rest(counter, COUNTER_LIMIT - 32'h2);
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "counter two below the limit");
+    counter_events(counter, 1);
+    check_counter_settled(counter);
+    expect_status(32'h0, "counter one below the limit");
+    counter_events(counter, 1);
+    check_counter_settled(counter);
+    expect_status(32'h2, "counter counted up to the limit");
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h2, "bit 1 written with 1 while the counter holds the limit");
+    load_at_rest(counter, 32'h0);
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "bit 1 written with 1 after a load of 0");
+  endtask
+
+  // The STATUS read is raised so that it is taken at the first clk_cfg edge at least four clk_cfg
+  // cycles after the clk_mc edge of the event that brings the counter to the limit.
+  task automatic saturated_timing(int counter, int phase);
+    int count;
+    longint event_edge;
+    longint raise;
+    logic [31:0] value;
+    int id;
+    register_write(REG_CONTROL, 32'h3);
+    load_at_rest(counter, COUNTER_LIMIT - 32'h1);
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h0, "counter one below the limit");
+    wait_port_idle();
+    align_phase(phase);
+    count = events[counter].size();
+    request_event(counter);
+    while (events[counter].size() == count)
+      @(tick_done);
+    event_edge = events[counter][count].late;
+    while (cfg_next < event_edge + 12)
+      @(tick_done);
+    raise = cfg_next;
+    id = reg_post(0, REG_STATUS, 0);
+    reg_collect(id, value);
+    if (reg_watch_raised != raise)
+      fail($sformatf("STATUS read raised at %0d, not at %0d", reg_watch_raised, raise));
+    if (!value[1])
+      fail($sformatf("STATUS read taken %0d clk_mc cycles after the event at %0d reads %h, expected bit 1 set",
+                     raise + 4 - event_edge, event_edge, value));
+    wait_quiet();
+  endtask
+
+  // A write or COUNTER_CLEAR is raised at a fixed clk_cfg edge while one event brings the counter
+  // from one below the limit to the limit, with the event moved over 32 clk_mc cycles around the
+  // request. Where the counter first holds the limit in the cycle of the write, or the event falls in
+  // that cycle and is lost, the counter ends at the written value with bit 1 clear. Earlier events
+  // leave bit 1 set and later ones are added to the written value. So in each clk_mc phase of the
+  // event the outcomes must run set, clear, counted, with exactly two clk_cfg cycles of clear. A
+  // write to another counter must leave bit 1 set at every step.
+  localparam int SWEEP_LOAD = 0;
+  localparam int SWEEP_CLEAR = 1;
+  localparam int SWEEP_OTHER = 2;
+
+  task automatic saturated_sweep(int counter, int mode);
+    string outcomes = "";
+    int cleared[4] = '{0, 0, 0, 0};
+    string mode_name = mode == SWEEP_LOAD ? "load" : mode == SWEEP_CLEAR ? "COUNTER_CLEAR" : "load of another counter";
+    register_write(REG_CONTROL, 32'h3);
+    for (int step = 0; step < 32; step++) begin
+      int offset = step - 16;
+      logic [31:0] written = mode == SWEEP_CLEAR ? 32'h0 : 32'h100 + (random32() & 32'hFFF);
+      logic [15:0] address = mode == SWEEP_CLEAR ? REG_CONTROL :
+                             counter_address(mode == SWEEP_OTHER ? (counter + 1) % COUNTERS : counter);
+      logic [31:0] data = mode == SWEEP_CLEAR ? 32'h3 : written;
+      logic [31:0] counted;
+      logic [31:0] status;
+      logic [31:0] ignored;
+      longint raise;
+      bit queued = 0;
+      bit posted = 0;
+      int count;
+      int id;
+      string outcome;
+
+      load_at_rest(counter, COUNTER_LIMIT - 32'h1);
+      register_write(REG_STATUS, 32'h2);
+      wait_port_idle();
+      raise = cfg_next + 32;
+      count = events[counter].size();
+      while (!queued || !posted) begin
+        if (!queued && cycle == raise + offset - 2) begin
+          request_event(counter);
+          queued = 1;
+        end
+        if (!posted && cycle == raise - 1) begin
+          id = reg_post(1, address, data);
+          posted = 1;
+        end
+        @(tick_done);
+      end
+      reg_collect(id, ignored);
+      while (events[counter].size() == count)
+        @(tick_done);
+      if (reg_watch_raised != raise || events[counter][count].late != raise + offset)
+        fail($sformatf("sweep step %0d: request raised at %0d and event at %0d, not at %0d and %0d", step,
+                       reg_watch_raised, events[counter][count].late, raise, raise + offset));
+      wait_quiet();
+      register_read(counter_address(counter), counted);
+      register_read(REG_STATUS, status);
+
+      if (mode == SWEEP_OTHER) begin
+        outcome = counted == COUNTER_LIMIT && status[1] ? "S" : "?";
+      end else if (counted == written && status[1]) begin
+        outcome = "S";
+      end else if (counted == written && !status[1]) begin
+        outcome = "C";
+        cleared[step % 4]++;
+      end else if (counted == written + 1 && !status[1]) begin
+        outcome = "N";
+      end else begin
+        outcome = "?";
+      end
+      outcomes = {outcomes, outcome};
+      if (outcome == "?")
+        fail($sformatf("%s sweep of counter %0d, event %0d clk_mc cycles after the request: counter %h, STATUS %h",
+                       mode_name, counter, offset, counted, status));
+    end
+    note($sformatf("%s sweep of counter %0d, events from 16 clk_mc cycles before the request: %s", mode_name, counter,
+                   outcomes));
+    if (mode == SWEEP_OTHER)
+      return;
+    for (int phase = 0; phase < 4; phase++) begin
+      string order = "";
+      for (int step = phase; step < 32; step += 4)
+        order = {order, outcomes.substr(step, step)};
+      if (cleared[phase] != 2 || order.substr(0, 0) != "S" || order.substr(7, 7) != "N")
+        fail($sformatf("%s sweep of counter %0d, clk_mc phase %0d: %s, expected S..SCCN..N", mode_name, counter, phase,
+                       order));
+      for (int i = 1; i < 8; i++)
+        if ((order.substr(i, i) == "S" && order.substr(i - 1, i - 1) != "S") ||
+            (order.substr(i, i) == "C" && order.substr(i - 1, i - 1) == "N"))
+          fail($sformatf("%s sweep of counter %0d, clk_mc phase %0d: %s is out of order", mode_name, counter, phase,
+                         order));
+    end
+  endtask
+
+  // Both bits of STATUS, each written alone and together.
+  task automatic saturated_and_div_sync();
+    logic [15:0] address = counter_address(SECOND_FETCHES);
+    clear_saturated_bit();
+    wait_port_idle();
+    pulse_div_sync(2);
+    wait_cycles(60);
+    expect_status(32'h1, "out-of-phase div_sync");
+    register_write(address, COUNTER_LIMIT);
+    expect_status(32'h3, "out-of-phase div_sync and a load of the limit");
+    register_write(REG_STATUS, 32'h0);
+    expect_status(32'h3, "STATUS written with 0");
+    register_write(REG_STATUS, 32'hFFFF_FFFC);
+    expect_status(32'h3, "STATUS written with bits 31:2");
+    register_write(REG_STATUS, 32'h1);
+    expect_status(32'h2, "STATUS written with 0x1");
+    wait_port_idle();
+    pulse_div_sync(2);
+    wait_cycles(60);
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h3, "STATUS written with 0x2 while the counter holds the limit");
+    register_write(address, 32'h0);
+    register_write(REG_STATUS, 32'h2);
+    expect_status(32'h1, "STATUS written with 0x2 after the counter left the limit");
+    register_write(address, COUNTER_LIMIT);
+    register_write(REG_STATUS, 32'h3);
+    expect_status(32'h2, "STATUS written with 0x3 while the counter holds the limit");
+    register_write(REG_CONTROL, 32'h3);
+    register_write(REG_STATUS, 32'h3);
+    expect_status(32'h0, "STATUS written with 0x3 after COUNTER_CLEAR");
+    wait_port_idle();
+    pulse_div_sync(2);
+    wait_cycles(60);
+    register_write(address, COUNTER_LIMIT);
+    register_write(address, 32'h0);
+    expect_status(32'h3, "both bits set, counter below the limit");
+    register_write(REG_STATUS, 32'h0);
+    register_write(REG_STATUS, 32'hFFFF_FFFC);
+    expect_status(32'h3, "STATUS written with 0 and with bits 31:2, counter below the limit");
+    register_write(REG_STATUS, 32'h1);
+    expect_status(32'h2, "STATUS written with 0x1, counter below the limit");
+    wait_port_idle();
+    pulse_div_sync(2);
+    wait_cycles(60);
+    register_write(REG_STATUS, 32'hFFFF_FFFF);
+    expect_status(32'h0, "STATUS written with all ones");
+  endtask
+
+  // Random loads near the limit, COUNTER_CLEAR, STATUS reads and writes of 1 to bit 1 under traffic,
+  // each read checked against the reference.
+  task automatic saturated_under_traffic();
+    bit done = 0;
+    make_pool(16);
+    fork
+      begin
+        traffic(800, 50);
+        wait_quiet();
+        done = 1;
+      end
+      while (!done) begin
+        int counter = random_range(0, COUNTERS - 1);
+        case (random_range(0, 9))
+          0, 1: register_write(counter_address(counter), COUNTER_LIMIT - 32'(random_range(0, 6)));
+          2: register_write(counter_address(counter), random32() >> 2);
+          3, 4: register_write(REG_STATUS, 32'h2);
+          5: if (chance(20))
+               register_write(REG_CONTROL, 32'h3);
+          default: register_check(chance(50) ? REG_STATUS : counter_address(counter));
+        endcase
+      end
+    join
+    check_all_registers();
+    register_write(REG_STATUS, 32'h2);
+    check_all_registers();
+  endtask
+
   // REGISTERS AND COUNTERS
   task automatic test_registers();
     check_all_registers();
@@ -1758,6 +2131,21 @@
     counter_carries(WRITE_PAIRS);
     counter_carries(READ_PAIRS);
     clear_saturated();
+
+    // COUNTER_SATURATED
+    for (int i = 0; i < COUNTERS; i++)
+      saturated_by_load(i);
+    for (int i = 0; i < COUNTERS; i++)
+      saturated_by_events(i);
+    for (int phase = 0; phase < 4; phase++) begin
+      saturated_timing(WRITE_PAIRS, phase);
+      saturated_timing(READ_PAIRS, phase);
+    end
+    saturated_sweep(WRITE_PAIRS, SWEEP_LOAD);
+    saturated_sweep(READ_PAIRS, SWEEP_CLEAR);
+    saturated_sweep(WRITE_PAIRS, SWEEP_OTHER);
+    saturated_and_div_sync();
+    saturated_under_traffic();
   endtask
 
   // CAPTURE IN TEST MODE
