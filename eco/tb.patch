diff -ruN a/tb/ncs_tb.sv b/tb/ncs_tb.sv
--- a/tb/ncs_tb.sv
+++ b/tb/ncs_tb.sv
@@ -711,8 +711,8 @@
     figure = 0.0;
     power_up();
     check_id();
-    load_case(name);
-    u_registers.configure(name);
+    load_case({"rates/", name});
+    u_registers.configure({"rates/", name});
     first = WINDOW_SKIP;
     last = case_records - 1 - WINDOW_SKIP;
     if (last <= first) begin
@@ -773,20 +773,20 @@
       fail($sformatf("%s: %0.5f entries per cycle, under %0.3f", name, rate + rate_error, minimum_rate));
     end
     wait_traffic_done();
-    finish_case(name);
+    finish_case({"rates/", name});
   endtask
 
   // Nulls that visit three or more columns of a lane in turn cost a level write each and a read for
-  // every closed level word. A level word holds at least 6 entries (10 bits of levels), which gives a
-  // floor of 6 / 7 for the null shapes but the one below. Above that floor the top's goal judges the
-  // figure.
-  localparam real NULL_RATE_FLOOR = 6.0 / 7.0;
+  // every closed level word. The fewest entries that such a word can hold are 5 (runs of two with
+  // 10 bits of levels), which gives a floor of 5 / 6 for the null shapes but the two below. Above
+  // that floor the top's goal judges the figure against the shape's own bound.
+  localparam real NULL_RATE_FLOOR = 5.0 / 6.0;
 
   // Empty group instances that give three columns of lane 0 a null each, in turn and with a new pair
-  // of 10-bit levels every time, close a page of a column every 60 entries. Of three to six columns
-  // and every level width this is the slowest such stream, taken at 0.825 entries per cycle, under
-  // the floor above, so it is held just under that figure.
-  localparam real LEVEL_NULL_RATE_FLOOR = 0.824;
+  // of 10-bit levels every time or every second time, are taken at 0.798 entries per cycle. Of three
+  // to six columns and every level width these are the slowest such streams, under the floor above,
+  // so they are held just under that figure.
+  localparam real LEVEL_NULL_RATE_FLOOR = 0.797;
 
   // Two 1-bit columns that rewrite their partial words in one value SRAM beside a 64-bit column keep
   // that SRAM busy in nearly every cycle. The stream may fall short of one entry per cycle, but not by
@@ -807,15 +807,18 @@
   // Unwaited records one at a time, each committed within the gap after it. Flat one-beat records
   // come first, the last of them against a COMMIT_LATENCY clear, then single tokens that open and
   // close 15 groups (DR-4, DR-7), the last of them in a dense stream with a flush pending, then
-  // records of the full schema, then records read without a clear after one of higher latency.
+  // records of the full schema, then records read without a clear after one of higher latency. The
+  // one-beat records of run_latency come after the single tokens, with nulls that only extend open
+  // runs.
   task automatic test_latency();
-    string names [2];
+    string names [3];
     logic [31:0] latency;
     logic [31:0] largest;
     logic [31:0] case_largest;
     int timed_records;
+    int waiting;
 
-    names = '{"single_beat", "deep_closes"};
+    names = '{"single_beat", "deep_closes", "run_latency"};
     power_up();
     check_id();
     largest = 0;
@@ -827,7 +830,8 @@
       u_registers.configure(names[i]);
       u_pages.ready_percent = 100;
       case_largest = 0;
-      timed_records = names[i] == "single_beat" ? case_records - CLEAR_SWEEP : case_records - FLUSH_STREAM;
+      timed_records = names[i] == "single_beat" ? case_records - CLEAR_SWEEP
+                      : names[i] == "deep_closes" ? case_records - FLUSH_STREAM : case_records;
       for (int r = 0; r < timed_records; r++) begin
         u_records.start_records(r, r + 1);
         wait_beats(u_records.vectors.record_first_beat[r + 1]);
@@ -837,20 +841,25 @@
                                           LATENCY_GAP_CYCLES, r));
         u_registers.read(ADDR_COMMIT_LATENCY, latency);
         u_registers.write(ADDR_COMMIT_LATENCY, 32'h0);
-        if (latency < 1 || latency > LATENCY_LIMIT) begin
+
+        // The nulls of a run_latency record leave the walker behind its leaf, one cycle for each
+        // entry ahead of them, so its commit may come that much later than the bound
+        waiting = names[i] == "run_latency" ? u_records.vectors.record_entries[r] - 1 : 0;
+        if (latency < 1 || latency > LATENCY_LIMIT + waiting) begin
           fail($sformatf("%s record %0d: COMMIT_LATENCY %0d outside 1 to %0d", names[i], r, latency,
-                         LATENCY_LIMIT));
+                         LATENCY_LIMIT + waiting));
         end
-        if (latency > case_largest) begin
-          case_largest = latency;
+        if (latency - waiting > case_largest) begin
+          case_largest = latency - waiting;
         end
       end
       if (names[i] == "single_beat") begin
         clear_against_commit(names[i], timed_records);
-      end else begin
+      end else if (names[i] == "deep_closes") begin
         flush_behind_stream(names[i], timed_records);
       end
-      $display("%s: COMMIT_LATENCY at most %0d", names[i], case_largest);
+      $display("%s: COMMIT_LATENCY at most %0d%s", names[i], case_largest,
+               names[i] == "run_latency" ? " after the entries ahead of the last null" : "");
       if (case_largest > largest) begin
         largest = case_largest;
       end
@@ -1464,12 +1473,16 @@
       end
     end
 
-    // A flush written with the output still held
+    // A flush written with the output held again
+    // The second stepping cannot close a page while the other bank waits unread, so the input only
+    // finishes once the output moves. At a low ready rate the last page then fills behind the reader
+    // in the middle of an earlier page, and the flush has to wait for it.
     if (flush_held) begin
-      if (!u_records.done()) begin
-        fail($sformatf("%s: input stopped after %0d of %0d records with the output held", name,
-                       u_records.records_taken, case_records));
+      u_pages.hold_low = 0;
+      while (!u_records.done()) begin
+        @(posedge clk);
       end
+      u_pages.hold_low = 1;
       u_registers.write(ADDR_CONTROL, 32'h0);
       u_registers.write(ADDR_CONTROL, 32'h2);
       wait_clk(HOLD_CYCLES);
@@ -1491,6 +1504,11 @@
     flat.add_leaf(0, 0, 3'd0, 0, 0);
     run_flat("long_column", flat, 1500, -1, 0);
 
+    // One run of 2688 one-bit entries, so the run counter needs bit 11
+    flat = new;
+    flat.add_leaf(0, 0, 3'd0, 1, 1);
+    run_flat("long_run", flat, 2700, -1, 0);
+
     // Column 0 closes a 32-bit page in the record where column 5 closes its 64-bit page, with the
     // output held from record 60. Column 5 must not close its next page while the reader is still in
     // column 0's page, because its following page would start in a bank that is not yet read.
@@ -1507,10 +1525,11 @@
     flat.add_leaf(0, 2, 3'd1, 2, 2);
     run_flat("held_refill", flat, 700, 0, 0, 100, 2);
 
-    // The flush finds the third page open in a bank that the reader has not left, and waits
+    // Pages of one run close on their values every 336 entries. At 1% ready the third page opens in
+    // the first page's bank while the reader is still in it, and the flush finds it there and waits.
     flat = new;
     flat.add_leaf(0, 2, 3'd1, 2, 2);
-    run_flat("held_flush", flat, 420, 0, 1);
+    run_flat("held_flush", flat, 680, 0, 1, 1);
 
     // Two 8-bit columns of one parity keep one value SRAM busy beside a 64-bit column, so the two
     // value readers fall apart while the 64-bit column refills banks behind them
@@ -1521,6 +1540,44 @@
     run_flat("busy_side", flat, 252, -1, 0, 60);
   endtask
 
+  // Rules of the run-coded levels, one case each, under back-pressure. The pages of run_one_page leave
+  // with pg_tready low in bursts, so a closed page waits while the next one fills its other bank. The
+  // pages of run_refill close on their run slots and leave at 5% ready, so each page refills the bank
+  // that the reader is still in and must see its close coming from its run count alone. The nulls of
+  // run_null_columns keep lane 0's level SRAM busy in nearly every cycle, so level words wait in its
+  // write queue and must still be written within their two cycles.
+  task automatic test_run_rules(string only);
+    string names [6];
+    int gaps [6];
+    int readies [6];
+    bit first;
+
+    names = '{"run_saturation", "run_across_close", "run_flush", "run_one_page", "run_refill",
+              "run_null_columns"};
+    gaps = '{10, 0, 20, 0, 0, 0};
+    readies = '{70, 60, 50, 100, 5, 100};
+    first = 1;
+    foreach (names[i]) begin
+      if (only != "" && only != names[i]) begin
+        continue;
+      end
+      if (first) begin
+        power_up();
+        check_id();
+        first = 0;
+      end else begin
+        core_reset_between_cases();
+      end
+      load_case(names[i]);
+      u_registers.configure(names[i]);
+      u_pages.bursts = names[i] == "run_one_page";
+      start_traffic(gaps[i], readies[i]);
+      wait_traffic_done();
+      u_pages.bursts = 0;
+      finish_case(names[i], 1, 1);
+    end
+  endtask
+
   initial begin
     $assertoff;
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
@@ -1555,8 +1612,7 @@
       "random_1": test_cases("random_1", "", 30, 50);
       // DR-6, DR-7 and R2-4 register traffic, disable and flush in the stream
       "random_2": test_random2();
-      // DR-3, DR-4 and DR-5 sustained throughput. Each listed shape is followed by its records under
-      // the host's mapping rule, which must keep one entry per cycle.
+      // DR-3, DR-4 and DR-5 sustained throughput, one record shape per case
       "workload": test_sustained("workload", 0.999);
       "wide_list": test_sustained("wide_list", 0.999);
       "wide_columns": begin
@@ -1565,13 +1621,46 @@
         test_sustained("narrow_columns_spread", 0.999);
       end
       "null_pairs": test_sustained("null_pairs", 0.999);
-      "null_columns": begin
+      "null_columns": test_sustained("null_columns", NULL_RATE_FLOOR);
+      // Nulls over three columns of 3-bit levels that start a run at every entry, or come in runs of
+      // two, then 64-bit lists that start a run at every entry with 10, 6 and 4 bits of levels
+      "null_runs": test_sustained("null_runs", NULL_RATE_FLOOR);
+      "null_doubles": test_sustained("null_doubles", NULL_RATE_FLOOR);
+      "null_levels": test_sustained("null_levels", LEVEL_NULL_RATE_FLOOR);
+      "null_level_doubles": test_sustained("null_level_doubles", LEVEL_NULL_RATE_FLOOR);
+      "rule_lane_nulls": test_sustained("rule_lane_nulls", 0.999);
+      "run_lists": test_sustained("run_lists", 0.999);
+      "run_lists_6": test_sustained("run_lists_6", 0.999);
+      "run_lists_4": test_sustained("run_lists_4", 0.999);
+      // Every null shape in one run. It starts with the short lane-0 null shape of the run rules, so
+      // that its level write queue is checked under the same load on the lane that the mutant check
+      // changes, and ends with six nulls of one lane in a row under the mapping rule. The pairs of
+      // null_level_doubles keep a test of their own, because they take exactly the cycles of
+      // null_levels.
+      "null_rates": begin
+        test_run_rules("run_null_columns");
+        test_sustained("null_pairs", 0.999);
         test_sustained("null_columns", NULL_RATE_FLOOR);
+        test_sustained("null_runs", NULL_RATE_FLOOR);
+        test_sustained("null_doubles", NULL_RATE_FLOOR);
+        test_sustained("null_levels", LEVEL_NULL_RATE_FLOOR);
         test_sustained("null_columns_spread", 0.999);
+        test_sustained("null_runs_spread", 0.999);
+        test_sustained("null_doubles_spread", 0.999);
         test_sustained("lane_bursts", 0.999);
-        test_sustained("null_levels", LEVEL_NULL_RATE_FLOOR);
+        test_sustained("rule_lane_nulls", 0.999);
       end
-      "null_levels": test_sustained("null_levels", LEVEL_NULL_RATE_FLOOR);
+      // Every list shape in one run
+      "list_rates": begin
+        test_sustained("wide_list", 0.999);
+        test_sustained("run_lists", 0.999);
+        test_sustained("run_lists_6", 0.999);
+        test_sustained("run_lists_4", 0.999);
+      end
+      // Run rules of the second stepping
+      "run_rules": test_run_rules("");
+      "run_saturation", "run_across_close", "run_flush", "run_one_page", "run_refill", "run_null_columns":
+        test_run_rules(test_name);
       // One rate case of any folder, for example of the random-schema regression: +case=NAME, and
       // +floor=F for its lowest rate where the drain bound allows less than one entry per cycle
       "rate_case": begin
diff -ruN a/tb/ncs_tb_page_monitor.sv b/tb/ncs_tb_page_monitor.sv
--- a/tb/ncs_tb_page_monitor.sv
+++ b/tb/ncs_tb_page_monitor.sv
@@ -35,6 +35,10 @@
   // Back-pressure
   int ready_percent = 100;
   bit hold_low = 0;
+  // Ready low in bursts of 8 to 32 cycles, with 8 to 32 cycles high between them
+  bit bursts = 0;
+  int burst_left = 0;
+  bit burst_ready = 1'b1;
   int unsigned random_state = 1;
 
   // Previous cycle, for the stability rule
@@ -218,6 +222,13 @@
 
     if (hold_low) begin
       pg_tready <= 1'b0;
+    end else if (bursts) begin
+      if (burst_left == 0) begin
+        burst_ready = !burst_ready;
+        burst_left = 8 + int'(next_random(random_state) % 25);
+      end
+      burst_left--;
+      pg_tready <= burst_ready;
     end else if (ready_percent >= 100) begin
       pg_tready <= 1'b1;
     end else begin
diff -ruN a/tb/ncs_tb_pkg.sv b/tb/ncs_tb_pkg.sv
--- a/tb/ncs_tb_pkg.sv
+++ b/tb/ncs_tb_pkg.sv
@@ -78,14 +78,14 @@
   endfunction
 
   // Folder that holds the case folders, moved with +cases=FOLDER
-  string case_folder = "tests/cases";
+  string case_folder = "tests/cases/v2";
 
   function automatic string case_path(string case_name, string file_name);
     return {case_folder, "/", case_name, "/", file_name};
   endfunction
 
   // Format version in header word 1 of every page
-  localparam int PAGE_VERSION = 1;
+  localparam int PAGE_VERSION = 2;
 
   // Record input vectors: beats.mem and records.mem
   class RecordVectors;
@@ -401,8 +401,10 @@
       if (PAGE_VERSION == 1) begin
         repeat (level_words) page.push_back('0);
       end else if (level_words != 0) begin
-        page.push_back({27'd0, 5'(leaf_level_bits[leaf] + 12), 16'(entries), 16'd1});
-        page.push_back(64'(entries) << leaf_level_bits[leaf]);
+        // The run's slot: an entry slot for a page of one entry, else a run slot with its kind bit
+        // set and the count above it
+        page.push_back({27'd0, 5'(leaf_level_bits[leaf] + 1), 16'(entries), 16'd1});
+        page.push_back(entries == 1 ? 64'd0 : (64'(entries) << 1 | 64'd1) << leaf_level_bits[leaf]);
       end
 
       // Values
