--- a/tb/tce_slice_tb.sv
+++ b/tb/tce_slice_tb.sv
@@ -17,6 +17,13 @@
   localparam int STALL_LIMIT = 4000;    // cycles without a done report before the watchdog fires
   localparam int MESSAGE_LIMIT = 20;
 
+  // ZERO-RUN PACE
+  localparam int SHORT_LENGTH = 10;     // a payload of 11 bytes holds at most 14 tokens
+  localparam int SHORT_BLOCK_CYCLES = 18;
+  localparam real SHORT_MEAN_CYCLES = 16.16; // staging's 16 cycles within 1%
+  localparam int SHORT_PAIRS_MIN = 16;
+  localparam int LONG_BLOCK_CYCLES = 66; // 64 tokens, the idle cycle and the wait for a slot
+
   // CLOCK
   logic clk_core = 1'b0;
   real period_ns;
@@ -97,6 +104,7 @@
   // RUN SETTINGS
   string test_name;
   string case_name;
+  string case_dir;
   int    seed;
   int    gap_percent;                   // chance of an idle cycle before a beat
   int    drain_percent;                 // chance that a write queue returns a credit in a cycle
@@ -107,6 +115,7 @@
   bit    mid_reset;                     // reset in mid-stream, then send the whole case again
   int    figure_from;
   int    figure_to;
+  bit    pace_checked;                  // every beat on time and every slot granted
 
   // CASE DATA
   logic [335:0] beat_file [MAX_BEATS];
@@ -123,6 +132,7 @@
   logic         block_shape [MAX_BLOCKS];
   logic [5:0]   block_tag [MAX_BLOCKS];
   int           block_first_cycle [MAX_BLOCKS];
+  int           block_done_cycle [MAX_BLOCKS];
   int           block_words_needed [MAX_BLOCKS];
   int           block_words_seen [MAX_BLOCKS];
   logic [13:0]  block_word_addr [MAX_BLOCKS][10];
@@ -151,6 +161,8 @@
   int           words_seen;
   int           done_count;
   int           last_done_cycle;
+  int           short_pairs;
+  int           short_cycles;
   int           errors;
   logic         slot_history [16];
   logic         grant_history [16];
@@ -183,18 +195,18 @@
     for (int i = 0; i < MAX_BLOCKS; i++)
       done_file[i] = {4'hf, 16'd0};
 
-    path = {"tests/cases/", name, ".dis.hex"};
+    path = {case_dir, name, ".dis.hex"};
     if (!file_exists(path)) begin
       fail({"missing case file ", path});
       return;
     end
     $readmemh(path, beat_file);
-    path = {"tests/cases/", name, ".wr.hex"};
+    path = {case_dir, name, ".wr.hex"};
     if (file_exists(path))
       $readmemh(path, word_file);
     else
       fail({"missing case file ", path});
-    path = {"tests/cases/", name, ".done.hex"};
+    path = {case_dir, name, ".done.hex"};
     if (file_exists(path))
       $readmemh(path, done_file);
     else
@@ -316,6 +328,33 @@
     words_seen++;
   endtask
 
+  // ZERO-RUN PACE CHECK
+  function automatic bit paced_block(input int block);
+    return block_meta[block][1:0] == 2'd3 && block_meta[block][11:9] == 3'd0 && !done_file[block][12];
+  endfunction
+
+  function automatic bit short_block(input int block);
+    return paced_block(block) && int'(block_meta[block][8:2]) <= SHORT_LENGTH;
+  endfunction
+
+  // Aligned zero-run blocks that follow each other: a block of fewer than 16 tokens takes the 16
+  // cycles of staging, now and then 18, and a longer one its tokens and one idle cycle.
+  task automatic check_pace(input int block);
+    int interval;
+
+    interval = block_done_cycle[block] - block_done_cycle[block - 1];
+    if (short_block(block - 1) && short_block(block)) begin
+      short_pairs++;
+      short_cycles += interval;
+      if (interval > SHORT_BLOCK_CYCLES)
+        fail($sformatf("done report %0d of a short zero-run block %0d cycles after the previous one, limit %0d",
+                       block, interval, SHORT_BLOCK_CYCLES));
+    end
+    else if (interval > LONG_BLOCK_CYCLES)
+      fail($sformatf("done report %0d of a zero-run block %0d cycles after the previous one, limit %0d", block,
+                     interval, LONG_BLOCK_CYCLES));
+  endtask
+
   // DONE CHECK
   task automatic check_done;
     logic [19:0] expected;
@@ -336,6 +375,9 @@
     for (int b = 0; b < done_count; b++)
       if (block_words_seen[b] != block_words_needed[b])
         fail($sformatf("done report %0d while block %0d still has words to send", done_count, b));
+    block_done_cycle[done_count] = cycle;
+    if (pace_checked && done_count > 0 && paced_block(done_count - 1) && paced_block(done_count))
+      check_pace(done_count);
     done_count++;
     last_done_cycle = cycle;
   endtask
@@ -483,6 +525,7 @@
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     case_name = {"slice_", test_name};
+    case_dir = "tests/cases/revision_b/";
     seed = 1;
     gap_percent = 0;
     drain_percent = 100;
@@ -534,13 +577,25 @@
         gap_percent = 50;
         seed = 7;
       end
+      "escape": begin
+        first_group = 2;
+        seed = 9;
+      end
+      "escape_errors": begin
+        gap_percent = 10;
+        slot_phase = 1;
+        first_group = 3;
+        seed = 10;
+      end
       default: ;
     endcase
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("case_dir=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gaps=%d", gap_percent));
     void'($value$plusargs("drain=%d", drain_percent));
     void'($urandom(seed));
+    pace_checked = gap_percent == 0 && drain_percent == 100 && !withhold && !mid_reset;
   endtask
 
   // Monitor and driver run in one clocked process, so that they sample every output before the edge.
@@ -570,6 +625,8 @@
     release_cycle = RESET_CYCLES;
     reset_done = 1'b0;
     last_done_cycle = 0;
+    short_pairs = 0;
+    short_cycles = 0;
     for (int i = 0; i < 16; i++) begin
       slot_history[i] = 1'b0;
       grant_history[i] = 1'b0;
@@ -580,7 +637,8 @@
     load_case(case_name);
     build_blocks();
     restart();
-    $display("test %s: case %s, %0d beats, %0d blocks, %0d words", test_name, case_name, beat_total, block_total, word_total);
+    $display("test %s: case %s%s, %0d beats, %0d blocks, %0d words", test_name, case_dir, case_name, beat_total, block_total,
+             word_total);
     cycle_limit = release_cycle + 200 * block_total + 20000;
 
     running = 1'b1;
@@ -606,6 +664,13 @@
     end
     if (test_name == "workload")
       $display("FIGURE cycles %0d", cycle);
+    if (short_pairs > 0) begin
+      rate = real'(short_cycles) / real'(short_pairs);
+      $display("FIGURE short_zero_run_cycles_per_block %0.3f", rate);
+      if (short_pairs >= SHORT_PAIRS_MIN && rate > SHORT_MEAN_CYCLES)
+        fail($sformatf("short zero-run blocks back to back take %0.3f cycles each over %0d pairs, limit %0.2f", rate,
+                       short_pairs, SHORT_MEAN_CYCLES));
+    end
 
     if (errors == 0)
       $display("BENCH PASS");
--- a/tb/linen_tce_tb.sv
+++ b/tb/linen_tce_tb.sv
@@ -237,6 +237,7 @@
     int position;
     int values;
     int count;
+    int width;                          // bits of a run, or of an escape
 
     length = int'(meta[8:2]);
     bits = (length + 1) * 8;
@@ -265,14 +266,15 @@
           else begin
             if (position + 2 > bits)
               return 3'd5;
-            if (payload[position + 1])
-              return 3'd3;
-            if (position + 6 > bits)
+            width = payload[position + 1] ? 8 : 6;
+            if (position + width > bits)
               return 3'd5;
             count = int'(payload[position + 2 +: 4]) + 1;
+            if (payload[position + 1])
+              count += 16 * int'(payload[position + 6 +: 2]);
             if (values + count > 64)
               return 3'd4;
-            position += 6;
+            position += width;
             values += count;
           end
         end
@@ -1364,7 +1366,13 @@
         check_rate(block_total / 4, block_total - 1 - block_total / 20, RATED_LIMIT);
         $display("FIGURE cycles %0d", core_cycle);
       end
-      "formats": run_stream("formats", "");
+      "formats": begin
+        run_stream("formats", "");
+        run_stream("revision_b/escape", "escape_cycles_per_block");
+        reg_poll(8'h10, 32'(tiles_retired));
+        reg_poll(8'h14, 32'(error_tiles_retired));
+        reg_poll(8'h18, last_error_log);
+      end
       "mixed": run_stream("mixed", "mixed_cycles_per_block");
       "planes8": run_stream("eight_plane", "planes8_cycles_per_block");
       "geometry": begin
