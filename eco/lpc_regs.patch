--- a/rtl/lpc_regs.sv
+++ b/rtl/lpc_regs.sv
@@ -1,4 +1,5 @@
 // Register port with settings, status and event counters.
+// Release 1.1: the event counters saturate at all ones and a write to a counter's address loads it.
 module lpc_regs #(
   parameter int ADDRESS_MATCH_DEPTH = 48
 ) (
@@ -58,7 +59,7 @@
   logic        req_q;
   logic        write_q;
   logic [15:0] addr_q;
-  logic [6:0]  wdata_q;                 // only the settings bits are stored
+  logic [31:0] wdata_q;                 // all 32 bits: a counter loads them
 
   always_ff @(posedge clk_cfg) begin
     if (cfg_rst) begin
@@ -68,7 +69,7 @@
     end
     write_q <= reg_write;
     addr_q <= reg_addr;
-    wdata_q <= reg_wdata[6:0];
+    wdata_q <= reg_wdata;
   end
 
   // HANDSHAKE
@@ -137,12 +138,29 @@
   end
 
   // COUNTERS
-  logic [31:0] counter_q [COUNTERS];
+  // A counter stops at all ones. It saturates when counter_q[31:3] are all ones and counter_q[2:0] plus the pending
+  // count carries out of bit 2. The first term comes from clk_cfg flops alone, so the clk_mc to clk_cfg path through
+  // the pending count gains only the carry of three bits, an AND and the select. A write to a counter's address
+  // loads it; the events added in that cycle are lost, as with COUNTER_CLEAR.
+  logic [31:0]         counter_q [COUNTERS];
+  logic [COUNTERS-1:0] load_counter;
+  logic [COUNTERS-1:0] saturate;
+
+  always_comb begin
+    for (int index = 0; index < COUNTERS; index++) begin
+      load_counter[index] = serve && write_q && addr_q == ADDRESS_COUNTER + 16'(4 * index);
+      saturate[index] = (&counter_q[index][31:3]) && (({1'b0, counter_q[index][2:0]} + {1'b0, pending_q[index]}) > 4'd7);
+    end
+  end
 
   always_ff @(posedge clk_cfg) begin
     for (int index = 0; index < COUNTERS; index++) begin
       if (cfg_rst || clear_counters) begin
         counter_q[index] <= 32'd0;
+      end else if (load_counter[index]) begin
+        counter_q[index] <= wdata_q;
+      end else if (saturate[index]) begin
+        counter_q[index] <= 32'hFFFF_FFFF;
       end else begin
         counter_q[index] <= counter_q[index] + {29'd0, pending_q[index]};
       end
@@ -164,7 +182,7 @@
       read_value = {31'd0, div_sync_error_q};
     end
     if (addr_q == ADDRESS_ID) begin
-      read_value = {16'h4C50, 8'h01, 8'(ADDRESS_MATCH_DEPTH)};
+      read_value = {16'h4C50, 8'h02, 8'(ADDRESS_MATCH_DEPTH)};
     end
     for (int index = 0; index < COUNTERS; index++) begin
       if (addr_q == ADDRESS_COUNTER + 16'(4 * index)) begin
