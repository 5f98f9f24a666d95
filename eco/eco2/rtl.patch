--- a/rtl/cld_core.v
+++ b/rtl/cld_core.v
@@ -166,16 +166,18 @@
     wire [8:0]   collar_fail;
 
     wire         core_idle;
+    wire         dict_loading;
     reg  [5:0]   quiet_cycles;
     reg          bist_start;
     reg          reinitialize_pending;
     wire         reinitialize;
 
-    // start the test once nothing has been owed for 32 cycles, so late requests inside the credit window are answered
+    // start the test once nothing has been owed for 32 cycles, so late requests inside the credit window are answered,
+    // and never during a dictionary load, whose bytes the test would lose
     always @(posedge core_clk or negedge core_reset_n) begin
         if (!core_reset_n)
             quiet_cycles <= 6'd0;
-        else if (!bist_mode || !core_idle)
+        else if (!bist_mode || !core_idle || dict_loading)
             quiet_cycles <= 6'd0;
         else if (!quiet_cycles[5])
             quiet_cycles <= quiet_cycles + 6'd1;
@@ -528,7 +530,6 @@
 
     // dictionary banks: loader writes, decoder reads
     wire         dict_loaded;
-    wire         dict_loading;
     wire         dict_command_push;
     wire [23:0]  dict_command_address;
     wire [12:0]  dict_command_count;
--- a/rtl/cld_dict_load.v
+++ b/rtl/cld_dict_load.v
@@ -1,7 +1,8 @@
 // Dictionary load from flash into the two dictionary banks.
 // After a core reset, and on reload after BIST, the loader queues one 4096-byte read at flash address 0 and writes each
 // doubleword into the even or odd bank as its fourth pair arrives. A host flush during the load drops it, and the load
-// starts again from the beginning once enable returns.
+// starts again from the beginning once enable returns. A reload only clears loaded, so a read already queued is taken
+// to its end; the BIST waits for a load to finish, so no read that the BIST overwrites can set loaded.
 module cld_dict_load (
     input  wire        clock,
     input  wire        reset_n,
@@ -39,16 +40,22 @@
     assign last_pair       = (pair_count == 11'd2047);
     assign doubleword_done = (pair_count[1:0] == 2'd3);
 
+    // dictionary state; the reload wins over a flush, which would otherwise drop it
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n)
+            loaded <= 1'b0;
+        else if (reload)
+            loaded <= 1'b0;
+        else if (loading && fdata_valid && last_pair && !flush)
+            loaded <= 1'b1;
+    end
+
     // load state
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
-            state  <= IDLE;
-            loaded <= 1'b0;
+            state <= IDLE;
         end else if (flush) begin
             state <= IDLE;
-        end else if (reload) begin
-            state  <= IDLE;
-            loaded <= 1'b0;
         end else begin
             case (state)
                 IDLE: begin
@@ -60,10 +67,8 @@
                         state <= RECEIVE;
                 end
                 RECEIVE: begin
-                    if (fdata_valid && last_pair) begin
-                        state  <= IDLE;
-                        loaded <= 1'b1;
-                    end
+                    if (fdata_valid && last_pair)
+                        state <= IDLE;
                 end
                 default: begin
                     state <= IDLE;
