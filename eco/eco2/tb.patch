--- a/tb/cld_tb.sv
+++ b/tb/cld_tb.sv
@@ -71,6 +71,7 @@
 
   // run settings
   string test_name = "workload";
+  string then_name = "";
   string flash_file = "tests/cases/flash.hex";
   string host_file = "tests/cases/host.hex";
   int seed = 1;
@@ -83,6 +84,8 @@
       ;
     if ($value$plusargs("test=%s", test_name))
       ;
+    if ($value$plusargs("then=%s", then_name))
+      ;
     if ($value$plusargs("seed=%d", seed))
       ;
     if ($value$plusargs("flash_hex=%s", flash_file))
@@ -352,7 +355,7 @@
     end
   endtask
 
-  task automatic power_up(bit wait_for_ready = 1);
+  task automatic power_up(bit wait_for_ready = 1, int reset_cycles = 40);
     core_rst_n = 0;
     host_rst_n = 0;
     host_in_reset = 1;
@@ -360,7 +363,7 @@
     bist_en = 0;
     test_mode = 0;
     scan_en = 0;
-    host_cycles(40);
+    host_cycles(reset_cycles);
     #3.3;
     release_resets();
 
@@ -468,13 +471,8 @@
 
   `include "cld_tb_tests.svh"
 
-  // test selection
-  initial begin
-    #0.01;
-    load_image(flash_file, host_file);
-    $display("NOTE run %s seed %0d, core_clk %0.3f ns, host_clk %0.1f ns, strobe skew %0.1f ns, flash latency %0.1f ns",
-             test_name, seed, core_period_ns, host_period_ns, u_flash.skew_ns, u_flash.latency_ns);
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "random": test_random();
       "hazards": test_hazards();
@@ -484,9 +482,23 @@
       "reset_core": test_reset_core();
       "reset_sweep": test_reset_sweep();
       "bist": test_bist();
+      "bist_resets": test_bist_resets();
       "protocol": test_protocol();
-      default: bench_error($sformatf("no test named %s", test_name));
+      default: bench_error($sformatf("no test named %s", name));
     endcase
+  endtask
+
+  // test selection; +then= names a second test for the same run
+  initial begin
+    #0.01;
+    load_image(flash_file, host_file);
+    $display("NOTE run %s seed %0d, core_clk %0.3f ns, host_clk %0.1f ns, strobe skew %0.1f ns, flash latency %0.1f ns",
+             test_name, seed, core_period_ns, host_period_ns, u_flash.skew_ns, u_flash.latency_ns);
+    run_test(test_name);
+    if (then_name != "") begin
+      $display("NOTE then %s", then_name);
+      run_test(then_name);
+    end
     finish_run();
   end
 
--- a/tb/cld_tb_tests.svh
+++ b/tb/cld_tb_tests.svh
@@ -841,6 +841,220 @@
 endtask
 
 // -----------------------------------------------------------------------------------------------
+// resets around the BIST, and the dictionary reload after it
+
+// bytes of a good line that come from dictionary copies
+function automatic int dictionary_bytes(int line);
+  int start;
+  int position;
+  int made;
+  int count;
+  int copied;
+  logic [7:0] header;
+
+  start = line_start(line);
+  position = 0;
+  made = 0;
+  copied = 0;
+  while (made < 32) begin
+    header = flash_byte(start + position);
+    if (header[7]) begin
+      count = int'(header[6:4]) + 1;
+      copied += count;
+      position += 2;
+    end else if (header[7:6] == 2'b01) begin
+      count = int'(header[5:3]) + 1;
+      position += 1;
+    end else if (header[7:5] == 3'b001) begin
+      count = int'(flash_byte(start + position + 1) & 8'h07) + 1;
+      position += 2;
+    end else begin
+      count = int'(header[2:0]) + 1;
+      position += count + 1;
+    end
+    made += count;
+  end
+  return copied;
+endfunction
+
+// the match-heavy lines with the most dictionary bytes, one to a set
+task automatic pick_dictionary_lines(int count, output int lines[$]);
+  bit set_taken [256];
+  int best;
+  int best_bytes;
+  int bytes;
+
+  lines.delete();
+  repeat (count) begin
+    best = -1;
+    best_bytes = 0;
+    foreach (good_lines[i])
+      if (match_heavy(good_lines[i]) && !set_taken[line_set(good_lines[i])]) begin
+        bytes = dictionary_bytes(good_lines[i]);
+        if (bytes > best_bytes) begin
+          best = good_lines[i];
+          best_bytes = bytes;
+        end
+      end
+    if (best_bytes < 16) begin
+      bench_error($sformatf("image has only %0d lines made mostly of dictionary copies in separate sets",
+                            lines.size()));
+      return;
+    end
+    lines.push_back(best);
+    set_taken[line_set(best)] = 1;
+  end
+endtask
+
+task automatic raise_bist();
+  int waited;
+  bist_en = 1;
+  waited = 0;
+  while (u_host.ready_seen[0] !== 1'b0) begin
+    @(posedge host_clk);
+    waited++;
+    if (waited > 16) begin
+      bench_error("host_ready still high 16 cycles after bist_en rose");
+      break;
+    end
+  end
+endtask
+
+// With bist_en still high after a reset the BIST starts again, so host_ready stays low and the flash is not read.
+task automatic hold_bist(string what, real length_ns);
+  int reads;
+  int ready_cycles;
+  int read_cycles;
+
+  reads = u_flash.reads;
+  ready_cycles = 0;
+  read_cycles = 0;
+  repeat (int'(length_ns / host_period_ns)) begin
+    @(posedge host_clk);
+    if (u_host.ready_seen[0] === 1'b1)
+      ready_cycles++;
+    if (u_flash.in_read)
+      read_cycles++;
+  end
+  if (ready_cycles > 0)
+    bench_error($sformatf("%s: host_ready high in %0d host cycles with bist_en still high", what, ready_cycles));
+  if (read_cycles > 0 || u_flash.reads != reads)
+    bench_error($sformatf("%s: flash read for %0d host cycles with bist_en still high", what, read_cycles));
+endtask
+
+// The lines are checked, the BIST is run to its status lines (or into the March test for kind 4), and a reset meets the
+// fall of bist_en. Kinds 2 to 4 keep bist_en high for 20 us after the reset. The dictionary must then be read exactly
+// once, before host_ready rises, and every word of the lines must be right.
+task automatic bist_reset_pass(int kind, int lines[$], int rounds);
+  string what;
+  int errors_before;
+  int reads;
+  int dictionary_reads;
+  int line_reads[$];
+
+  case (kind)
+    0: what = "host reset as bist_en falls";
+    1: what = "host reset, bist_en falling after its release";
+    2: what = "core reset in status mode";
+    3: what = "both resets in status mode";
+    default: what = "core reset in the March test";
+  endcase
+  bench_note(what);
+  errors_before = errors;
+
+  foreach (lines[i])
+    fetch_random_word(lines[i]);
+  drain();
+
+  raise_bist();
+  if (kind == 4) begin
+    #(20000.0);
+    if (u_host.ready_seen[0] !== 1'b0)
+      bench_error("host_ready rose before the March test could have ended");
+  end else begin
+    wait_ready(30000);
+    repeat (3)
+      u_host.fetch_status(20'(random_next()));
+    drain();
+  end
+
+  reads = u_flash.reads;
+  dictionary_reads = u_flash.dictionary_reads;
+  case (kind)
+    0: fork
+      pulse_reset(1, 0);
+      begin
+        #(MIN_RESET_NS / 2.0);
+        bist_en = 0;
+      end
+    join
+    // The release comes 1 ns after a host_clk edge, so that the fall of bist_en 1 ns later reaches the core while
+    // it still sees the host reset, whatever the phase of core_clk.
+    1: begin
+      @(posedge host_clk);
+      #1.0;
+      pulse_reset(1, 0);
+      #1.0;
+      bist_en = 0;
+    end
+    default: begin
+      pulse_reset(kind == 3, 1);
+      hold_bist(what, 20000.0);
+      bist_en = 0;
+    end
+  endcase
+
+  foreach (lines[i])
+    line_reads.push_back(reads_of(lines[i]));
+
+  // The first fetch goes out in the first cycle of host_ready.
+  u_host.eager = 1;
+  repeat (rounds)
+    foreach (lines[i])
+      fetch_random_word(lines[i]);
+  wait_ready();
+  dictionary_reads = u_flash.dictionary_reads - dictionary_reads;
+  reads = u_flash.reads - reads - dictionary_reads;
+  if (dictionary_reads != 1 || reads != 0)
+    bench_error($sformatf("%s: %0d dictionary and %0d other reads before host_ready rose, expected one dictionary read",
+                          what, dictionary_reads, reads));
+
+  dictionary_reads = u_flash.dictionary_reads;
+  drain();
+  if (u_flash.in_read && u_flash.edges > 6 && u_flash.read_address == 0)
+    dictionary_reads--;
+  if (u_flash.dictionary_reads != dictionary_reads)
+    bench_error($sformatf("%s: dictionary read again after host_ready rose", what));
+
+  // The cache was invalidated, so each line was decoded again from the flash.
+  foreach (lines[i])
+    expect_reads(lines[i], line_reads[i], 1, what);
+  bench_note($sformatf("%s: %0d errors", what, errors - errors_before));
+endtask
+
+task automatic test_bist_resets();
+  int lines[$];
+
+  pick_dictionary_lines(8, lines);
+  if (lines.size() < 8)
+    return;
+  foreach (lines[i])
+    bench_note($sformatf("line 0x%05h: %0d bytes from the dictionary", lines[i], dictionary_bytes(lines[i])));
+
+  // both resets for 32 host cycles, the minimum
+  power_up(1, 32);
+  for (int kind = 0; kind < 5; kind++) begin
+    if (kind > 0) begin
+      pulse_reset(1, 1);
+      u_host.eager = 1;
+      expect_dictionary_next();
+      wait_ready();
+    end
+    bist_reset_pass(kind, lines, kind < 2 ? 1 : 6);
+  end
+endtask
+
+// -----------------------------------------------------------------------------------------------
 // scan mode, at the end of a run
 
 // a word of a good line whose low byte has the most ones
