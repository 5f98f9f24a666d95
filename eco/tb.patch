--- a/tb/cld_flash_loopback_tb.sv
+++ b/tb/cld_flash_loopback_tb.sv
@@ -47,7 +47,7 @@
     flash_cs_n = 0;
     dq_drive = 1;
     dq_out = bytes_out[0];
-    for (int edge_number = 1; edge_number <= 22 + count + 2 + extra_edges; edge_number++) begin
+    for (int edge_number = 1; edge_number <= 26 + count + 2 + extra_edges; edge_number++) begin
       @(posedge host_clk);
       flash_sck = ~flash_sck;
       if (edge_number < 6)
@@ -135,6 +135,8 @@
     expect_flagged(errors_before, "wrong command");
     read(INDEX_BASE, 16, 8'hEE, 2);
     expect_flagged(errors_before, "read two edges too long");
+    read(INDEX_BASE, 16, 8'hEE, -4);
+    expect_flagged(errors_before, "read with the base chip's 8 dummy cycles");
     read(INDEX_BASE, 16, 8'hEE, 0, 2);
     read(INDEX_BASE, 16);
     expect_flagged(errors_before, "gap of two host cycles between reads");
--- a/tb/cld_flash_model.sv
+++ b/tb/cld_flash_model.sv
@@ -20,10 +20,10 @@
   // a flash byte to corrupt on its way out, to show that the bench sees it
   int flip_address = -1;
 
-  // phases, counted in flash_sck edges from the fall of flash_cs_n
+  // phases, counted in flash_sck edges from the fall of flash_cs_n, with the 10 dummy cycles of ECO 1
   localparam int COMMAND_EDGES = 2;
   localparam int ADDRESS_EDGES = 4;
-  localparam int DUMMY_EDGES = 16;
+  localparam int DUMMY_EDGES = 20;
   localparam int FIRST_DATA_EDGE = COMMAND_EDGES + ADDRESS_EDGES + DUMMY_EDGES + 1;
 
   logic [7:0] dq_out;
@@ -125,8 +125,19 @@
     -> read_started;
   endtask
 
+  // data edges of the image's read at the address that is nearest to the given count, -1 if it has none
+  function automatic int nearest_read(int address, int count);
+    int best;
+    best = -1;
+    foreach (read_shape[key])
+      if ((key >> 16) == longint'(address) && (best < 0 || (int'(key[15:0]) - count) ** 2 < (best - count) ** 2))
+        best = int'(key[15:0]);
+    return best;
+  endfunction
+
   // end of a read
   always @(posedge flash_cs_n) begin
+    int expected;
     if (in_read) begin
       // A read that a reset of the chip cuts, or that starts in the same instant, may end anywhere.
       if (reset_time >= cs_fell)
@@ -158,8 +169,16 @@
       end else if (reset_during_read) begin
         cut_reads++;
       end else if (!bad_read) begin
-        bench_error($sformatf("flash: read of %0d data edges at 0x%06h matches no dictionary, index or line read",
-                              data_edges, read_address));
+        // The pins show the dummy count only through the length of the read, so a read of the wrong length at an
+        // address that the image reads is taken as a wrong dummy count.
+        expected = nearest_read(read_address, edges - FIRST_DATA_EDGE + 1);
+        if (expected < 0)
+          bench_error($sformatf("flash: read of %0d data edges at 0x%06h matches no dictionary, index or line read",
+                                data_edges, read_address));
+        else
+          bench_error($sformatf("flash: %0d dummy edges, not %0d, reading %0d bytes at 0x%06h (%0d edges, not %0d)",
+                                edges - FIRST_DATA_EDGE + 1 - expected + DUMMY_EDGES, DUMMY_EDGES, expected - 2,
+                                read_address, edges, FIRST_DATA_EDGE - 1 + expected));
       end
       if (trace)
         bench_note($sformatf("flash: read of %0d data edges at 0x%06h ends", data_edges, read_address));
--- a/tb/cld_tb_tests.svh
+++ b/tb/cld_tb_tests.svh
@@ -549,7 +549,7 @@
   power_up(0);
 
   // a host reset that breaks into the dictionary load, twice
-  wait_flash_edge(23 + 3000);
+  wait_flash_edge(27 + 3000);
   pulse_reset(1, 0);
   wait_flash_edge(5);
   pulse_reset(1, 0);
@@ -583,7 +583,7 @@
   // in each phase of a line read, with the data crossing in flight
   for (int k = 0; k < 12; k++) begin
     prepare_line_read(line);
-    last_edge = 22 + read_count(line) + 2;
+    last_edge = 26 + read_count(line) + 2;
     fetch_random_word(line);
     wait_flash_edge(k < 11 ? 1 + k * (last_edge - 1) / 10 : last_edge);
     if (k == 11)
@@ -619,7 +619,7 @@
   power_up(0);
 
   // in each phase of the dictionary load: command, address, dummy, first data, data, last edges
-  phases = '{1, 2, 4, 6, 12, 22, 23, 24, 400, 23 + DICTIONARY_BYTES, 24 + DICTIONARY_BYTES};
+  phases = '{1, 2, 4, 6, 12, 26, 27, 28, 400, 27 + DICTIONARY_BYTES, 28 + DICTIONARY_BYTES};
   foreach (phases[i]) begin
     wait_flash_edge(phases[i]);
     if (u_flash.edges > 6 && u_flash.read_address != 0)
@@ -641,13 +641,13 @@
   // in each phase of a line read
   for (int k = 0; k < 8; k++) begin
     prepare_line_read(line);
-    last_edge = 22 + read_count(line) + 2;
+    last_edge = 26 + read_count(line) + 2;
     case (k)
       0: edge_number = 2;
       1: edge_number = 5;
       2: edge_number = 12;
-      3: edge_number = 23;
-      4: edge_number = 26;
+      3: edge_number = 27;
+      4: edge_number = 30;
       5: edge_number = last_edge - 2;
       6: edge_number = last_edge;
       default: edge_number = 0;
@@ -1206,7 +1206,7 @@
 
 // Groups 5, 6 and 7 share group tag 0. After a core reset only entry 6 is loaded. An index miss on group 5 then
 // writes its record while lookups of group 6 and group 7 pass, sent one after the other at each gap in host cycles
-// after edge 28 of the record read. Gaps 0 to 20 bracket the index write, which falls near gap 10. A lookup of
+// after edge 32 of the record read. Gaps 0 to 20 bracket the index write, which falls near gap 10. A lookup of
 // group 7 in the write cycle would read entry 6's record left at the array's output, hit, and return a line of
 // group 6.
 task automatic index_write_sweep(int first_gap, int last_gap);
@@ -1231,7 +1231,7 @@
     drain();
 
     fetch_random_word(line5);
-    wait_flash_edge(28);
+    wait_flash_edge(32);
     if (u_flash.read_address != INDEX_BASE + 16 * 5)
       bench_error($sformatf("read at 0x%06h after an index miss on group 5, not its record", u_flash.read_address));
     reads_7 = record_reads(7);
