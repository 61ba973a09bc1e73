--- a/rtl/lpc_regs.sv
+++ b/rtl/lpc_regs.sv
@@ -167,6 +167,28 @@
     end
   end
 
+  // COUNTER SUMMARY
+  // STATUS bit 1 is set by any counter that holds all ones in a cycle in which it is neither loaded nor cleared. A
+  // set in the cycle of a write of 1 to the bit wins over the clear.
+  logic                counter_saturated_q;
+  logic [COUNTERS-1:0] counter_full;
+
+  always_comb begin
+    for (int index = 0; index < COUNTERS; index++) begin
+      counter_full[index] = (&counter_q[index]) && !load_counter[index] && !clear_counters;
+    end
+  end
+
+  always_ff @(posedge clk_cfg) begin
+    if (cfg_rst) begin
+      counter_saturated_q <= 1'b0;
+    end else if (|counter_full) begin
+      counter_saturated_q <= 1'b1;
+    end else if (write_status && wdata_q[1]) begin
+      counter_saturated_q <= 1'b0;
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
 
@@ -179,10 +201,10 @@
       read_value = {25'd0, encoding_enable, 1'b0};
     end
     if (addr_q == ADDRESS_STATUS) begin
-      read_value = {31'd0, div_sync_error_q};
+      read_value = {30'd0, counter_saturated_q, div_sync_error_q};
     end
     if (addr_q == ADDRESS_ID) begin
-      read_value = {16'h4C50, 8'h02, 8'(ADDRESS_MATCH_DEPTH)};
+      read_value = {16'h4C50, 8'h03, 8'(ADDRESS_MATCH_DEPTH)};
     end
     for (int index = 0; index < COUNTERS; index++) begin
       if (addr_q == ADDRESS_COUNTER + 16'(4 * index)) begin
