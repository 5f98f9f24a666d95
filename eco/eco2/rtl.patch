--- a/rtl/cld_core.v
+++ b/rtl/cld_core.v
@@ -552,6 +552,7 @@
         .reset_n         (core_reset_n),
         .flush           (host_flush),
         .reload          (reinitialize),
+        .bist_busy       (bist_busy),
         .enable          (~host_flush & ~bist_mode & ~bist_busy),
         .loaded          (dict_loaded),
         .loading         (dict_loading),
--- a/rtl/cld_dict_load.v
+++ b/rtl/cld_dict_load.v
@@ -1,12 +1,14 @@
 // Dictionary load from flash into the two dictionary banks.
 // After a core reset, and on reload after BIST, the loader queues one 4096-byte read at flash address 0 and writes each
 // doubleword into the even or odd bank as its fourth pair arrives. A host flush during the load drops it, and the load
-// starts again from the beginning once enable returns.
+// starts again from the beginning once enable returns. A read that is queued or under way is always received to its end:
+// the reload leaves it alone, and if the BIST overwrites the banks during it, its data is received and the read repeated.
 module cld_dict_load (
     input  wire        clock,
     input  wire        reset_n,
     input  wire        flush,
     input  wire        reload,
+    input  wire        bist_busy,
     input  wire        enable,
     output reg         loaded,
     output wire        loading,
@@ -25,13 +27,14 @@
     localparam [1:0] IDLE    = 2'd0;
     localparam [1:0] REQUEST = 2'd1;
     localparam [1:0] RECEIVE = 2'd2;
+    localparam [1:0] DISCARD = 2'd3;
 
     reg  [1:0]  state;
     reg  [10:0] pair_count;
     wire        last_pair;
     wire        doubleword_done;
 
-    assign loading         = (state == RECEIVE);
+    assign loading         = state[1];
     assign command_push    = (state == REQUEST) & enable & ~command_full;
     assign command_address = 24'h000000;
     assign command_count   = 13'd4096;
@@ -39,16 +42,23 @@
     assign last_pair       = (pair_count == 11'd2047);
     assign doubleword_done = (pair_count[1:0] == 2'd3);
 
+    // dictionary state
+    // The reload wins over a flush, which would otherwise drop it. Only a read that met no BIST sets loaded.
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n)
+            loaded <= 1'b0;
+        else if (reload)
+            loaded <= 1'b0;
+        else if (state == RECEIVE && fdata_valid && last_pair && !flush)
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
@@ -60,10 +70,14 @@
                         state <= RECEIVE;
                 end
                 RECEIVE: begin
-                    if (fdata_valid && last_pair) begin
-                        state  <= IDLE;
-                        loaded <= 1'b1;
-                    end
+                    if (fdata_valid && last_pair)
+                        state <= IDLE;
+                    else if (bist_busy)
+                        state <= DISCARD;
+                end
+                DISCARD: begin
+                    if (fdata_valid && last_pair)
+                        state <= IDLE;
                 end
                 default: begin
                     state <= IDLE;
@@ -75,7 +89,7 @@
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n)
             pair_count <= 11'd0;
-        else if (state != RECEIVE)
+        else if (!loading)
             pair_count <= 11'd0;
         else if (fdata_valid)
             pair_count <= pair_count + 11'd1;
