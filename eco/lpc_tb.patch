--- a/tb/lpc_tb.sv
+++ b/tb/lpc_tb.sv
@@ -416,8 +416,13 @@
 
   // Sized to a power of two: Verilator 5.046 loses push_back on other sizes of an array of queues.
   event_t events[16][$];
-  longint clear_start = 0;
-  longint clear_end = 0;
+
+  // A write, COUNTER_CLEAR or rst_cfg_n loads a counter at some clk_cfg edge from load_start to
+  // load_end, and the counter then adds the events after it, up to COUNTER_LIMIT.
+  logic [31:0] load_value[COUNTERS] = '{default: 0};
+  longint load_start[COUNTERS] = '{default: 0};
+  longint load_end[COUNTERS] = '{default: 0};
+  bit settled_read = 0;                       // a quiet read, whose value the bench must know exactly
   bit forward_exact = 0;
   longint reads_since_clear = 0;
   longint fetches_since_clear = 0;
@@ -1146,14 +1151,32 @@
   endfunction
 
   // REGISTER PORT
-  function automatic void check_counter(int counter, logic [31:0] value, longint t_request, longint t_ack);
-    longint lower = 0;
-    longint upper = 0;
+  function automatic void load_counter(int counter, logic [31:0] value, longint start, longint stop);
+    load_value[counter] = value;
+    load_start[counter] = start;
+    load_end[counter] = stop;
+    if (counter == FORWARDED_READS) begin
+      reads_since_clear = 0;
+      fetches_since_clear = 0;
+      forward_exact = quiet_now();
+    end
+  endfunction
+
+  function automatic longint saturate(longint value);
+    return value > longint'(COUNTER_LIMIT) ? longint'(COUNTER_LIMIT) : value;
+  endfunction
+
+  // The expected value of a counter at a read, which lies between the events surely counted since its
+  // last load and those that may have been.
+  function automatic void counter_range(int counter, longint t_request, longint t_ack, output longint lower,
+                                        output longint upper);
+    lower = 0;
+    upper = 0;
     for (int i = 0; i < events[counter].size(); i++) begin
       event_t item = events[counter][i];
-      if (item.certain && item.early > clear_end && item.late + 12 <= t_request)
+      if (item.certain && item.early > load_end[counter] && item.late + 12 <= t_request)
         lower++;
-      if (item.late + 12 >= clear_start && item.early <= t_ack)
+      if (item.late + 12 >= load_start[counter] && item.early <= t_ack)
         upper++;
     end
     if (counter >= PLAIN_PAIRS)
@@ -1165,9 +1188,20 @@
         upper = lower;
       end
     end
+    lower = saturate(longint'(load_value[counter]) + lower);
+    upper = saturate(longint'(load_value[counter]) + upper);
+  endfunction
+
+  function automatic void check_counter(int counter, logic [31:0] value, longint t_request, longint t_ack);
+    longint lower;
+    longint upper;
+    counter_range(counter, t_request, t_ack, lower, upper);
+    if (settled_read && lower != upper)
+      fail($sformatf("counter at %h read when quiet, but the bench expects %h to %h", REG_COUNTERS + 4 * counter,
+                     32'(lower), 32'(upper)));
     if (value < lower || value > upper)
-      fail($sformatf("counter at %h reads %0d, expected %0d to %0d", REG_COUNTERS + 4 * counter, value, lower,
-                     upper));
+      fail($sformatf("counter at %h reads %h, expected %h to %h", REG_COUNTERS + 4 * counter, value, 32'(lower),
+                     32'(upper)));
   endfunction
 
   function automatic void check_register(logic [15:0] address, logic [31:0] value, longint t_request, longint t_ack);
@@ -1212,13 +1246,9 @@
         control_value = op.data & 32'h1;
         add_setting(t_request, t_ack + 12);
         if (op.data[1]) begin
-          bit quiet = quiet_now();
-          clear_start = t_request;
-          clear_end = t_ack + 4;
-          reads_since_clear = 0;
-          fetches_since_clear = 0;
+          for (int i = 0; i < COUNTERS; i++)
+            load_counter(i, 0, t_request, t_ack + 4);
           orphan_slack = 0;
-          forward_exact = quiet;
         end
       end
       REG_ENABLE: begin
@@ -1230,7 +1260,9 @@
           status_value = 0;
           status_sure_after = t_ack + 1;
         end
-      default: ;
+      default:
+        if (op.address >= REG_COUNTERS && op.address <= REG_COUNTERS + 4 * (COUNTERS - 1) && op.address[1:0] == 0)
+          load_counter((op.address - REG_COUNTERS) / 4, op.data, t_request, t_ack + 4);
     endcase
   endfunction
 
--- a/tb/lpc_tb_pkg.sv
+++ b/tb/lpc_tb_pkg.sv
@@ -4,7 +4,7 @@
   typedef logic [511:0] access_t;
 
   localparam int DEPTH = 32;                  // ADDRESS_MATCH_DEPTH of this build
-  localparam logic [31:0] ID_VALUE = 32'h4C50_0120;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_0220;
   localparam logic [31:0] CONTROL_RESET = 32'h1;
   localparam logic [31:0] ENABLE_RESET = 32'h7E;
   localparam logic [31:0] ENABLE_MASK = 32'h7E;
@@ -22,6 +22,7 @@
   localparam int SECOND_FETCHES = 3;
   localparam int PLAIN_PAIRS = 4;
   localparam int ENCODED_PAIRS = 4;           // ENCODED_PAIRS_k is counter 4 + k
+  localparam logic [31:0] COUNTER_LIMIT = 32'hFFFF_FFFF;
 
   // ENCODINGS
   function automatic int word_bytes(int encoding);
--- a/tb/lpc_tb_tests.svh
+++ b/tb/lpc_tb_tests.svh
@@ -97,10 +97,8 @@
         add_setting(cycle, cycle + 32);
         status_value = 0;
         status_sure_after = NEVER;
-        clear_start = cycle;
-        clear_end = NEVER;
-        reads_since_clear = 0;
-        fetches_since_clear = 0;
+        for (int i = 0; i < COUNTERS; i++)
+          load_counter(i, 0, cycle, NEVER);
         orphan_slack = 0;
         forward_exact = 0;
       end
@@ -122,7 +120,8 @@
       default: begin
         rst_cfg_n = 1;
         reset_release[CFG] = cfg_count;
-        clear_end = cycle + 32;
+        for (int i = 0; i < COUNTERS; i++)
+          load_end[i] = cycle + 32;
         status_sure_after = cycle + 36;
       end
     endcase
@@ -214,7 +213,8 @@
       release_reset(domain);
       wait_cycles(random_range(0, 3));
     end
-    clear_end = cycle + 32;
+    for (int i = 0; i < COUNTERS; i++)
+      load_end[i] = cycle + 32;
     forward_exact = 1;
     ignore_returns_through = cycle + 5;
     wait_cycles(40);
@@ -1327,6 +1327,12 @@
         traffic(100000, 50);
       join_none
       wait_cycles(random_range(100, 200));
+
+      // counters at and just below the limit
+      for (int i = 0; i < COUNTERS; i++)
+        register_write(counter_address(i), COUNTER_LIMIT - 32'((i + phase) % 3));
+      wait_cycles(60);
+      check_all_registers();
       align_phase(phase);
       assert_reset(CFG);
       wait_cycles(32);
@@ -1462,6 +1468,224 @@
     wait_quiet();
   endtask
 
+  // COUNTER LOADS AND LIMIT
+  function automatic logic [15:0] counter_address(int counter);
+    return REG_COUNTERS + 16'(4 * counter);
+  endfunction
+
+  task automatic check_counter_settled(int counter);
+    wait_quiet();
+    settled_read = 1;
+    register_check(counter_address(counter));
+    settled_read = 0;
+  endtask
+
+  task automatic check_counters_settled();
+    for (int i = 0; i < COUNTERS; i++)
+      check_counter_settled(i);
+  endtask
+
+  // A load at rest, after which every event falls after the edge at which the load may act.
+  task automatic load_at_rest(int counter, logic [31:0] value);
+    wait_quiet();
+    register_write(counter_address(counter), value);
+    wait_cycles(8);
+  endtask
+
+  // Requests that each add one to the given counter, issued back to back.
+  task automatic counter_events(int counter, int count);
+    logic [30:0] pairs[$];
+    case (counter)
+      WRITE_PAIRS, PLAIN_PAIRS:
+        repeat (count)
+          enqueue_write(fresh_pair(), make_pair(0));
+      READ_PAIRS:
+        repeat (count)
+          void'(enqueue_read(fresh_pair()));
+      SECOND_FETCHES: begin
+        repeat (count) begin
+          pairs.push_back(fresh_pair());
+          preload_pair(pairs[$], random_pair(), 0);
+        end
+        read_back(pairs);
+      end
+      FORWARDED_READS: begin
+        // The scheduler takes no write until every read has been answered from staging.
+        wr_mode = READY_OFF;
+        repeat (count) begin
+          pairs.push_back(fresh_pair());
+          enqueue_write(pairs[$], random_pair());
+        end
+        read_back(pairs);
+        while (outstanding_reads != 0 || request_queue.size() != 0 || host_req_valid)
+          @(tick_done);
+        wr_mode = READY_ON;
+      end
+      default:
+        repeat (count)
+          enqueue_write(fresh_pair(), make_pair(counter - ENCODED_PAIRS));
+    endcase
+  endtask
+
+  // Loads and reads with no traffic, each counter written before any is read back.
+  task automatic counter_loads();
+    logic [15:0] aliases[5] = '{16'h0110, 16'h0410, 16'h1024, 16'h8038, 16'hFF1C};
+    logic [31:0] values[COUNTERS];
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i < COUNTERS; i++) begin
+        case (round)
+          0: values[i] = random32();
+          1: values[i] = ~values[i];
+          2: values[i] = i % 2 ? COUNTER_LIMIT : 32'h0;
+          default: values[i] = i % 2 ? 32'h0 : COUNTER_LIMIT;
+        endcase
+        register_write(counter_address(i), values[i]);
+      end
+      foreach (aliases[i])
+        register_write(aliases[i], random32());
+      check_all_registers();
+    end
+  endtask
+
+  // Counts up to the limit and past it, one event at a time at the end, then a load while saturated.
+  task automatic counter_limit(int counter);
+    logic [15:0] address = counter_address(counter);
+    int below = random_range(6, 12);
+    bit done = 0;
+    load_at_rest(counter, COUNTER_LIMIT - 32'(below));
+    counter_events(counter, below - 4);
+    check_counter_settled(counter);
+    for (int n = 0; n < 6; n++) begin
+      counter_events(counter, 1);
+      check_counter_settled(counter);
+    end
+
+    // more events while saturated, read as they arrive
+    fork
+      begin
+        counter_events(counter, 12);
+        wait_quiet();
+        done = 1;
+      end
+      while (!done)
+        register_check(address);
+    join
+    check_counter_settled(counter);
+
+    load_at_rest(counter, COUNTER_LIMIT - 32'h2);
+    counter_events(counter, 1);
+    check_counter_settled(counter);
+    load_at_rest(counter, random32() >> 4);
+    counter_events(counter, 3);
+    check_counter_settled(counter);
+  endtask
+
+  // WRITE_PAIRS at the full write rate climbs to its limit and holds while read. It counts a write in
+  // every clk_cfg cycle, so each load meets a count and must leave the written value plus only the
+  // writes counted after it.
+  task automatic write_pairs_full_rate();
+    logic [15:0] address = counter_address(WRITE_PAIRS);
+    longint first;
+    longint last;
+    real rate;
+    bit done = 0;
+    wait_quiet();
+    register_write(address, COUNTER_LIMIT - 32'h20);
+    first = cycle;
+    fork
+      begin
+        repeat (300) begin
+          while (flit_queue.size() > 16)
+            @(tick_done);
+          enqueue_write(fresh_pair(), make_pair(mixed_kind()));
+        end
+        last = cycle;
+        wait_quiet();
+        done = 1;
+      end
+      for (int round = 0; !done; round++) begin
+        register_check(address);
+        if (round % 6 == 5) begin
+          reg_gap = round % 3;
+          register_write(address, round % 12 == 5 ? random32() : COUNTER_LIMIT - 32'(random_range(0, 24)));
+        end
+      end
+    join
+    rate = window_rate(write_flit_times, first + 100, last);
+    note($sformatf("WRITE_PAIRS limit run at %0.2f clk_mc cycles a pair", rate));
+    if (rate > 4.05)
+      fail($sformatf("WRITE_PAIRS limit run at %0.2f clk_mc cycles a pair, not the full write rate", rate));
+    check_counter_settled(WRITE_PAIRS);
+  endtask
+
+  // Four requests back to back bring several events into one clk_cfg cycle. Starts lie on both sides
+  // of the limit, on both sides of the carry out of the low three bits, and with one high bit clear.
+  task automatic counter_carries(int counter);
+    logic [31:0] starts[13] = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'hFFFF_FFFC, 32'hFFFF_FFFB,
+                                32'hFFFF_FFFA, 32'hFFFF_FFF9, 32'hFFFF_FFF8, 32'hFFFF_FFF7, 32'hFFFF_FFF5,
+                                32'hFFFF_FEFD, 32'h7FFF_FFFE, 32'hFFFE_FFFF};
+    foreach (starts[i])
+      for (int phase = 0; phase < 4; phase++) begin
+        load_at_rest(counter, starts[i]);
+        align_phase(phase);
+        counter_events(counter, 4);
+        check_counter_settled(counter);
+      end
+  endtask
+
+  // Loads and reads of random counters while traffic runs, half of the loads close to the limit.
+  task automatic counter_loads_under_traffic();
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
+        if (chance(30))
+          register_write(counter_address(counter),
+                         chance(50) ? COUNTER_LIMIT - 32'(random_range(0, 15)) : random32());
+        else
+          register_check(counter_address(counter));
+      end
+    join
+    check_all_registers();
+  endtask
+
+  // COUNTER_CLEAR of counters at and near the limit, at rest and under traffic.
+  task automatic clear_saturated();
+    bit done = 0;
+    make_pool(16);
+    wait_quiet();
+    for (int i = 0; i < COUNTERS; i++)
+      register_write(counter_address(i), COUNTER_LIMIT - 32'(i % 3));
+    wait_cycles(8);
+    traffic(300, 50);
+    check_counters_settled();
+    register_write(REG_CONTROL, 32'h3);
+    check_counters_settled();
+
+    for (int i = 0; i < COUNTERS; i++)
+      register_write(counter_address(i), COUNTER_LIMIT - 32'(i % 2));
+    fork
+      begin
+        traffic(400, 50);
+        wait_quiet();
+        done = 1;
+      end
+      begin
+        wait_cycles(300);
+        register_write(REG_CONTROL, 32'h3);
+        while (!done)
+          register_check(counter_address(random_range(0, COUNTERS - 1)));
+      end
+    join
+    check_all_registers();
+  endtask
+
   // REGISTERS AND COUNTERS
   task automatic test_registers();
     check_all_registers();
@@ -1524,6 +1748,16 @@
     join
     wait_quiet();
     check_all_registers();
+
+    // loads, the limit and COUNTER_CLEAR
+    counter_loads();
+    counter_loads_under_traffic();
+    for (int i = 0; i < COUNTERS; i++)
+      counter_limit(i);
+    write_pairs_full_rate();
+    counter_carries(WRITE_PAIRS);
+    counter_carries(READ_PAIRS);
+    clear_saturated();
   endtask
 
   // CAPTURE IN TEST MODE
