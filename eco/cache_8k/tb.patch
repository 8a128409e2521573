diff -ruN a/tb/kunzite_moc_tb.sv b/tb/kunzite_moc_tb.sv
--- a/tb/kunzite_moc_tb.sv
+++ b/tb/kunzite_moc_tb.sv
@@ -286,7 +286,7 @@
 
     // Split report and invalidate, one cycle each
     split_valid = split_request;
-    split_set   = split_request ? split_request_set : 7'(rand32());
+    split_set   = split_request ? split_request_set : 8'(rand32());
     split_way   = split_request ? split_request_way : 2'(rand32());
     split_request = 1'b0;
     icinv_valid = icinv_request;
@@ -1896,7 +1896,7 @@
 
   // Repeatable start addresses, one set each
   function automatic logic [PC_W-1:0] fixed_start(input int index);
-    return {20'h00001, 19'(index * 40503 + 7), 7'(index * 5 + 1)};
+    return {20'h00001, 18'(index * 40503 + 7), 8'(index * 5 + 1)};
   endfunction
 
   // ==========================================================================
@@ -2040,7 +2040,7 @@
       if (traffic.fill_queue.size() < 3 && chance(30)) random_fill();
       if (traffic.lookup_queue.size() < 4) random_lookup();
       if (rand_range(0, 999) < 3)
-        split_now(7'(chance(70) ? rand_range(0, 31) : rand_range(0, SETS - 1)), 2'(rand32()));
+        split_now(8'(chance(70) ? rand_range(0, 31) : rand_range(0, SETS - 1)), 2'(rand32()));
       if (rand_range(0, 999) < 2) begin
         if (traffic.known.size() > 0 && chance(80))
           icinv_now(traffic.known[rand_range(0, traffic.known.size() - 1)].start[PC_W-1:4] +
@@ -2356,7 +2356,7 @@
 
   // Block of a given set with a tag of its own for each way
   function automatic logic [PC_W-1:0] sweep_start(input int set, input int way);
-    return {21'h0A5C3, 16'(way * 4099 + set * 37), 2'(way), 7'(set)};
+    return {21'h0A5C3, 15'(way * 4099 + set * 37), 2'(way), 8'(set)};
   endfunction
 
   // Four blocks to each set in a row, so that every way of every set holds
@@ -2470,14 +2470,14 @@
     held_invalidation(0);
 
     // Every set split in turn, with every way full. The set that differs in
-    // index bit 6 keeps its lines until its own turn.
+    // index bit 7 keeps its lines until its own turn.
     fill_every_way();
     for (int set = 0; set < SETS; set++) begin
-      split_now(7'(set), 2'(set));
+      split_now(8'(set), 2'(set));
       next_cycle(1);
       for (int way = 0; way < WAYS; way++) begin
         probe(sweep_start(set, way), 1);
-        probe(sweep_start(set ^ 64, way), 1);
+        probe(sweep_start(set ^ 128, way), 1);
       end
       while (traffic.lookup_queue.size() > 0) next_cycle();
     end
@@ -2508,7 +2508,7 @@
     // Set range: blocks starting in lines L-2 to L+1, and aliases of them
     for (int round = 0; round < 6; round++) begin
       line = {30'(rand32()), 12'(rand32())};
-      if (round == 0) line[2:0] = 3'd0;
+      if (round == 0) line[3:0] = 4'd0;
       starts.delete();
       for (int delta = -2; delta <= 1; delta++) begin
         starts.push_back(start_in_line(line + LINE_W'(delta), rand_range(0, 15)));
@@ -2621,14 +2621,14 @@
     // first cleared as line L in one pass and as line L-1 in the other
     for (int pass = 0; pass < 2; pass++) begin
       fill_every_way();
-      for (int step = 0; step < 8; step++) begin
+      for (int step = 0; step < 16; step++) begin
         int group;
-        group = pass == 0 ? step : 7 - step;
-        line = {30'(rand32()), 9'(rand32()), 3'(group)};
+        group = pass == 0 ? step : 15 - step;
+        line = {30'(rand32()), 8'(rand32()), 4'(group)};
         icinv_now(line);
         next_cycle(1);
         for (int set = 0; set < SETS; set++) begin
-          if (3'(set >> 4) - 3'(group) + 3'd1 <= 3'd2) begin
+          if (4'(set >> 4) - 4'(group) + 4'd1 <= 4'd2) begin
             for (int way = 0; way < WAYS; way++) probe(sweep_start(set, way), 1);
           end
         end
@@ -4151,6 +4151,74 @@
   endtask
 
   // ==========================================================================
+  // capacity: every line of every set written and hit
+  // ==========================================================================
+
+  // Every line looked up once, all of them answered and the given number hit
+  task automatic capacity_pass(input int expected, input string when);
+    int hits_before;
+    int answers_before;
+    hits_before = model_hits_seen;
+    answers_before = model_hits_seen + model_misses_seen;
+    probe_every_way();
+    wait_quiet(2);
+    if (model_hits_seen + model_misses_seen - answers_before != SETS * WAYS)
+      fail($sformatf("capacity: %0d of %0d lookups answered %s",
+                     model_hits_seen + model_misses_seen - answers_before, SETS * WAYS, when));
+    if (model_hits_seen - hits_before != expected)
+      fail($sformatf("capacity: %0d lines hit %s, expected %0d",
+                     model_hits_seen - hits_before, when, expected));
+    $display("capacity: %0d of %0d lines hit %s", model_hits_seen - hits_before, SETS * WAYS, when);
+  endtask
+
+  // Split reports of one half of the sets, which differ from the other half
+  // in the top index bit alone
+  task automatic split_half(input int upper);
+    for (int set = 0; set < SETS / 2; set++) begin
+      split_now(8'(upper * SETS / 2 + set), 2'(set));
+      next_cycle(1);
+    end
+    wait_quiet(4);
+  endtask
+
+  // A line to each way of every set, cancelled by a split report taken with
+  // its block's only group, so that it is written after the clear and must
+  // end invalid
+  task automatic cancel_every_way();
+    for (int set = 0; set < SETS; set++) begin
+      for (int way = 0; way < WAYS; way++) begin
+        push_group({alu(way, 5, 6), branch(32'(set + 9))}, sweep_start(set, way), 1'b1, 1'b1);
+        split_now(8'(set), 2'(way));
+        next_cycle(1);
+      end
+    end
+    wait_quiet(2);
+  endtask
+
+  task automatic run_capacity();
+    rn_mode = RN_READY;
+
+    fill_every_way();
+    capacity_pass(SETS * WAYS, "after the fill");
+
+    // Either half cleared, the other still held
+    split_half(0);
+    capacity_pass(SETS / 2 * WAYS, "after the lower half was split");
+    for (int set = 0; set < SETS / 2; set++) begin
+      for (int way = 0; way < WAYS; way++)
+        push_group({alu(way, 3, 4), branch(32'(set + 5))}, sweep_start(set, way), 1'b1, 1'b1);
+    end
+    wait_quiet(2);
+    capacity_pass(SETS * WAYS, "after the lower half was written again");
+    split_half(1);
+    capacity_pass(SETS / 2 * WAYS, "after the upper half was split");
+
+    cancel_every_way();
+    capacity_pass(0, "after a cancelled line was written to every way");
+    check_counters();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -4170,6 +4238,7 @@
       "fuse_window":    run_fuse_window();
       "move_elim":      run_move_elim();
       "hints_off":      run_hints_off();
+      "capacity":       run_capacity();
       default:          fail($sformatf("unknown test %s", name));
     endcase
     rn_mode = RN_READY;
diff -ruN a/tb/moc_bank_tb.sv b/tb/moc_bank_tb.sv
--- a/tb/moc_bank_tb.sv
+++ b/tb/moc_bank_tb.sv
@@ -538,6 +538,41 @@
   endtask
 
   // ==========================================================================
+  // Capacity
+  // ==========================================================================
+
+  // Reads of every set back to back with rd_match high, each delivered and
+  // compared with the line the model holds for its set
+  task automatic read_every_set(input bit falling, input string when);
+    int delivered;
+    for (int set = 0; set < SETS; set++) begin
+      if (!mem_known[set]) fail($sformatf("capacity: set %0d was not written %s", set, when));
+    end
+    delivered = reads_seen;
+    for (int index = 0; index < SETS; index++)
+      step_match(0, 0, 1, falling ? SETS - 1 - index : index, 0, 0, 1);
+    idle_match(1, 1);
+    idle_match(3, 0);
+    delivered = reads_seen - delivered;
+    if (delivered != SETS) fail($sformatf("capacity: %0d of %0d lines delivered %s", delivered, SETS, when));
+    $display("capacity: %0d of %0d lines delivered %s", delivered, SETS, when);
+  endtask
+
+  // Every set written with a line of its own and read back, in rising and
+  // then falling order, before the directed cases, which reach the
+  // scenarios that every run must reach
+  task automatic run_capacity();
+    match_pct = 100;
+    write_all_sets();
+    read_every_set(0, "after a rising fill");
+    for (int set = SETS - 1; set >= 0; set--) step(0, 0, 0, 0, 1, set);
+    idle(2);
+    read_every_set(1, "after a falling fill");
+    read_every_set(0, "once more");
+    run_directed();
+  endtask
+
+  // ==========================================================================
   // Random traffic
   // ==========================================================================
 
@@ -577,6 +612,7 @@
   // Traffic of the top's workload: a read in every cycle, as each lookup
   // reads all four ways, a line write now and then, rare holds and resets
   task automatic run_workload();
+    int written;
     write_all_sets();
     quiet_inputs = 1'b1;
     for (int index = 0; index < 4000; index++) begin
@@ -588,6 +624,12 @@
              $urandom_range(99) < 4, $urandom_range(SETS - 1));
       end
     end
+
+    // The random traffic reads the set just written only about once a run,
+    // so one such read closes it
+    written = $urandom_range(SETS - 1);
+    step(0, 0, 1'b1, $urandom_range(SETS - 1), 1'b1, written);
+    step(0, 0, 1'b1, written, 1'b0, 0);
     idle(4);
   endtask
 
@@ -673,6 +715,7 @@
       "random":   run_random(0);
       "hold":     run_random(40);
       "workload": run_workload();
+      "capacity": run_capacity();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
