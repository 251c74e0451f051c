diff -ruN a/tb/ncs_tb.sv b/tb/ncs_tb.sv
--- a/tb/ncs_tb.sv
+++ b/tb/ncs_tb.sv
@@ -13,7 +13,7 @@
   localparam int LATENCY_LIMIT = 12;
   localparam int LATENCY_PAIRS = 8;
   localparam int LATENCY_FOURS = 4;
-  localparam int WINDOW_SKIP = 8;
+  localparam int WINDOW_SKIP = 24;
   localparam int CORE_RESET_EDGES = 4;
   localparam int REGISTER_RESET_EDGES = 2;
   localparam int CLK_PER_REG_CLK = 9;
@@ -643,26 +643,63 @@
   endtask
 
   // Sustained rate in entries per clk cycle. Records stream from the first one with the input never
-  // starved and RECORDS_COMMITTED read back to back, so the record buffer holds a backlog all
-  // through the window. The window runs from the commit of record WINDOW_SKIP to the commit of the
-  // record WINDOW_SKIP before the last, and each end is placed halfway between the two reads that
-  // saw the counter pass it. Both ends are found the same way, so the delay from a read's middle to
-  // its sample in the core cancels. The uncertainty is half of each of those two read intervals,
-  // plus one cycle at each end for the sample's phase within its read.
+  // starved and RECORDS_COMMITTED read back to back until the last record commits, so the record
+  // buffer holds a backlog all through the window. The window runs from the commit of record
+  // WINDOW_SKIP to the commit of the record WINDOW_SKIP before the last.
+  //
+  // A read is timed by the falling reg_clk edge that raises its request. The core samples the counter
+  // a fixed number of clk edges later, give or take one, while the read's own length moves by a
+  // reg_clk cycle with the phase of the two clocks. A read that finds record k not yet committed
+  // places k's commit after it, and one that finds it committed places it before. Records also commit
+  // no faster than their entries leave the top's emit stage, one a cycle, give or take the two cycles
+  // of write merging. So a read that finds record j not yet committed places the commit of a later
+  // record k at least entries(j + 1 .. k) - 2 cycles after it, and likewise backwards. Each end takes
+  // the tightest bound of all reads, which at one entry per cycle lies within a few cycles of the
+  // commit. A shape that stops before its window ends gives 0.000, so that the run's figure cannot
+  // leave it out.
+  localparam int MERGE_CYCLES = 2;
+
+  // Bounds of the commit of record k, from every read: its count, its request cycle
+  function automatic void commit_bounds(int k, int counts [$], longint requests [$], longint ahead [$],
+                                        output real earliest, output real latest);
+    longint gap;
+    real bound;
+
+    earliest = -1.0e30;
+    latest = 1.0e30;
+    foreach (counts[i]) begin
+      if (counts[i] <= k) begin
+        gap = ahead[k + 1] - ahead[counts[i] + 1] - MERGE_CYCLES;
+        bound = real'(requests[i] + (gap > 0 ? gap : 0));
+        if (bound > earliest) begin
+          earliest = bound;
+        end
+      end else begin
+        gap = ahead[counts[i]] - ahead[k + 1] - MERGE_CYCLES;
+        bound = real'(requests[i] - (gap > 0 ? gap : 0));
+        if (bound < latest) begin
+          latest = bound;
+        end
+      end
+    end
+    earliest -= 1.0;
+    latest += 1.0;
+  endfunction
+
   task automatic measure_rate(string name, real minimum_rate, output real figure);
     int first;
     int last;
     longint entries;
     logic [31:0] committed;
     bit acknowledged;
-    bit started;
     longint read_start;
-    real previous_read;
-    real this_read;
-    real window_start;
-    real window_end;
-    real start_error;
-    real end_error;
+    int counts [$];
+    longint requests [$];
+    longint ahead [$];
+    real start_earliest;
+    real start_latest;
+    real end_earliest;
+    real end_latest;
     real window;
     real uncertainty;
     real rate;
@@ -671,8 +708,8 @@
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
@@ -680,44 +717,42 @@
       return;
     end
 
+    // Commit counter polled from the first record to the last. The first read only starts the chain,
+    // and the records start as it ends: a request that follows a finished one waits a reg_clk cycle
+    // longer for the acknowledge to clear, so only those that follow another are timed alike.
     u_pages.ready_percent = 100;
+    u_registers.access(1'b0, ADDR_RECORDS_COMMITTED, 32'h0, committed, acknowledged);
     u_records.start(0);
-
-    // Commit counter polled from the first record on
-    started = 0;
-    previous_read = -1.0;
     forever begin
       read_start = u_records.cycle;
-      u_registers.access(1'b0, ADDR_RECORDS_COMMITTED, 32'h0, committed, acknowledged, previous_read >= 0.0);
-      this_read = real'(read_start + u_records.cycle) / 2.0;
-      if (!started && committed > first) begin
-        if (previous_read < 0.0) begin
-          fail($sformatf("%s: record %0d committed before the first read", name, first));
-          return;
-        end
-        window_start = (previous_read + this_read) / 2.0;
-        start_error = (this_read - previous_read) / 2.0 + 1.0;
-        started = 1;
-      end
-      if (committed > last) begin
-        window_end = (previous_read + this_read) / 2.0;
-        end_error = (this_read - previous_read) / 2.0 + 1.0;
+      u_registers.access(1'b0, ADDR_RECORDS_COMMITTED, 32'h0, committed, acknowledged, 1);
+      if (counts.size() == 0 && committed > first) begin
+        fail($sformatf("%s: record %0d committed before the first read", name, first));
+        return;
+      end
+      counts.push_back(int'(committed));
+      requests.push_back(read_start);
+      if (committed >= case_records) begin
         break;
       end
       if (u_records.cycle - u_records.last_take_cycle > longint'(STALL_CYCLES)) begin
         fail($sformatf("%s: %0d records committed, stalled", name, committed));
         return;
       end
-      previous_read = this_read;
     end
 
-    // Rate and figure
-    entries = 0;
-    for (int r = first + 1; r <= last; r++) begin
-      entries += longint'(u_records.vectors.record_entries[r]);
+    // Entries ahead of each record
+    ahead.push_back(0);
+    for (int r = 0; r < case_records; r++) begin
+      ahead.push_back(ahead[r] + longint'(u_records.vectors.record_entries[r]));
     end
-    window = window_end - window_start;
-    uncertainty = start_error + end_error;
+
+    // Rate and figure
+    commit_bounds(first, counts, requests, ahead, start_earliest, start_latest);
+    commit_bounds(last, counts, requests, ahead, end_earliest, end_latest);
+    entries = ahead[last + 1] - ahead[first + 1];
+    window = (end_earliest + end_latest - start_earliest - start_latest) / 2.0;
+    uncertainty = (end_latest - end_earliest + start_latest - start_earliest) / 2.0;
     rate = real'(entries) / window;
     rate_error = real'(entries) / (window - uncertainty) - rate;
     $display("%s: %0d entries of records %0d to %0d in %0.1f cycles +/- %0.1f, %0.5f +/- %0.5f entries per cycle",
@@ -735,13 +770,14 @@
       fail($sformatf("%s: %0.5f entries per cycle, under %0.3f", name, rate + rate_error, minimum_rate));
     end
     wait_traffic_done();
-    finish_case(name);
+    finish_case({"rates/", name});
   endtask
 
   // Nulls that visit three or more columns of a lane in turn cost a level write each and a read for
-  // every closed level word. A level word holds at least 6 entries (10 bits of levels), so no null
-  // stream may fall under 6 / 7. Above that floor the top's goal judges the figure.
-  localparam real NULL_RATE_FLOOR = 6.0 / 7.0;
+  // every closed level word. The fewest entries that such a word can hold are 5 (runs of two with
+  // 10 bits of levels), so no null stream may fall under 5 / 6. Above that floor the top's goal
+  // judges the figure against the shape's own bound.
+  localparam real NULL_RATE_FLOOR = 5.0 / 6.0;
 
   // Two 1-bit columns that rewrite their partial words in one value SRAM beside a 64-bit column keep
   // that SRAM busy in nearly every cycle. The stream may fall short of one entry per cycle, but not by
@@ -762,15 +798,17 @@
   // Unwaited records one at a time, each committed within the gap after it. Flat one-beat records
   // come first, the last of them against a COMMIT_LATENCY clear, then single tokens that open and
   // close 15 groups (DR-4, DR-7), the last of them in a dense stream with a flush pending, then
-  // records of the full schema.
+  // records of the full schema. The one-beat records of run_latency come last but one, with nulls
+  // that only extend open runs.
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
@@ -782,7 +820,8 @@
       u_registers.configure(names[i]);
       u_pages.ready_percent = 100;
       case_largest = 0;
-      timed_records = names[i] == "single_beat" ? case_records - CLEAR_SWEEP : case_records - FLUSH_STREAM;
+      timed_records = names[i] == "single_beat" ? case_records - CLEAR_SWEEP
+                      : names[i] == "deep_closes" ? case_records - FLUSH_STREAM : case_records;
       for (int r = 0; r < timed_records; r++) begin
         u_records.start_records(r, r + 1);
         wait_beats(u_records.vectors.record_first_beat[r + 1]);
@@ -792,20 +831,25 @@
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
@@ -1277,12 +1321,16 @@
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
@@ -1304,6 +1352,11 @@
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
@@ -1320,10 +1373,11 @@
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
@@ -1334,6 +1388,44 @@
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
@@ -1345,6 +1437,7 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    void'($value$plusargs("cases=%s", case_folder));
     deadline_ns = 100000.0;
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
 
@@ -1367,8 +1460,7 @@
       "random_1": test_cases("random_1", "", 30, 50);
       // DR-6, DR-7 and R2-4 register traffic, disable and flush in the stream
       "random_2": test_random2();
-      // DR-3, DR-4 and DR-5 sustained throughput. Each listed shape is followed by its records under
-      // the host's mapping rule, which must keep one entry per cycle.
+      // DR-3, DR-4 and DR-5 sustained throughput, one record shape per case
       "workload": test_sustained("workload", 0.999);
       "wide_list": test_sustained("wide_list", 0.999);
       "wide_columns": begin
@@ -1377,11 +1469,39 @@
         test_sustained("narrow_columns_spread", 0.999);
       end
       "null_pairs": test_sustained("null_pairs", 0.999);
-      "null_columns": begin
+      "null_columns": test_sustained("null_columns", NULL_RATE_FLOOR);
+      // Nulls over three columns of 3-bit levels that start a run at every entry, or come in runs of
+      // two, then 64-bit lists that start a run at every entry with 10, 6 and 4 bits of levels
+      "null_runs": test_sustained("null_runs", NULL_RATE_FLOOR);
+      "null_doubles": test_sustained("null_doubles", NULL_RATE_FLOOR);
+      "run_lists": test_sustained("run_lists", 0.999);
+      "run_lists_6": test_sustained("run_lists_6", 0.999);
+      "run_lists_4": test_sustained("run_lists_4", 0.999);
+      // Every null shape in one run. It starts with the short lane-0 null shape of the run rules, so
+      // that its level write queue is checked under the same load on the lane that the mutant check
+      // changes.
+      "null_rates": begin
+        test_run_rules("run_null_columns");
+        test_sustained("null_pairs", 0.999);
         test_sustained("null_columns", NULL_RATE_FLOOR);
+        test_sustained("null_runs", NULL_RATE_FLOOR);
+        test_sustained("null_doubles", NULL_RATE_FLOOR);
         test_sustained("null_columns_spread", 0.999);
+        test_sustained("null_runs_spread", 0.999);
+        test_sustained("null_doubles_spread", 0.999);
         test_sustained("lane_bursts", 0.999);
       end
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
       // DR-4 and DR-7 commit latency
       "latency": test_latency();
       // DR-9 resets, the first from a random start state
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
@@ -77,12 +77,15 @@
     return state;
   endfunction
 
+  // Folder that holds the case folders, moved with +cases=FOLDER
+  string case_folder = "tests/cases/v2";
+
   function automatic string case_path(string case_name, string file_name);
-    return {"tests/cases/", case_name, "/", file_name};
+    return {case_folder, "/", case_name, "/", file_name};
   endfunction
 
   // Format version in header word 1 of every page
-  localparam int PAGE_VERSION = 1;
+  localparam int PAGE_VERSION = 2;
 
   // Record input vectors: beats.mem and records.mem
   class RecordVectors;
@@ -398,8 +401,10 @@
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
