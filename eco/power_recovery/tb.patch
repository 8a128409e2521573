diff -ruN base/tb/moc_bank_tb.sv src/tb/moc_bank_tb.sv
--- a/tb/moc_bank_tb.sv
+++ b/tb/moc_bank_tb.sv
@@ -31,6 +31,9 @@
   // inputs stay low, so that the workload's activity is the top's
   bit     quiet_inputs;
 
+  // Chance in percent of rd_match high with a read in its SRAM cycle
+  int     match_pct;
+
   // ==========================================================================
   // Design
   // ==========================================================================
@@ -40,6 +43,7 @@
   logic             rd_valid;
   logic [IDX_W-1:0] rd_set;
   logic             rd_hold;
+  logic             rd_match;
   logic             wr_valid;
   logic [IDX_W-1:0] wr_set;
   line_t            wr_line;
@@ -55,6 +59,7 @@
     .rd_valid (rd_valid),
     .rd_set   (rd_set),
     .rd_hold  (rd_hold),
+    .rd_match (rd_match),
     .wr_valid (wr_valid),
     .wr_set   (wr_set),
     .wr_line  (wr_line),
@@ -100,17 +105,23 @@
   logic [IDX_W-1:0] w2_set_m;
   line_t            w2_line_m;
 
-  // SRAM cycle done, read data held by the SRAMs
+  // SRAM cycle done, and the line it read
   bit               lk2_valid_m;
   bit               lk2_lost_m;
+  bit               lk2_unmatched_m;
+  logic [IDX_W-1:0] lk2_set_m;
   line_t            rdata_m;
   bit               rdata_known;
 
-  // LK3 output register
+  // LK3 output register. op_data is loaded only by a read that was
+  // performed, so it is unknown from reset until the first such read.
   bit               op_valid_m;
   bit               op_lost_m;
+  bit               op_unmatched_m;
   ops_t             op_data_m;
   bit               op_data_known;
+  bit               op_data_loaded;
+  bit               op_data_kept;
 
   // Checks start once a reset edge has acted
   bit               checking;
@@ -129,13 +140,24 @@
   int               hold_write_cycle;
   int               reset_in_flight;
   int               write_then_read;
+  int               unmatched_reads;
+  int               match_no_read;
+  int               match_changes;
+  int               back_to_back;
+  int               kept_checked;
+
+  // rd_match values seen in the holds of a registered read
+  bit [1:0]         hold_match_seen;
 
   function automatic void model_clear_memory();
     for (int set = 0; set < SETS; set++) mem_known[set] = 1'b0;
-    rdata_known   = 1'b0;
-    op_data_known = 1'b0;
-    checking      = 1'b0;
-    held_last     = 1'b0;
+    rdata_known     = 1'b0;
+    op_data_known   = 1'b0;
+    op_data_loaded  = 1'b0;
+    op_data_kept    = 1'b0;
+    checking        = 1'b0;
+    held_last       = 1'b0;
+    hold_match_seen = '0;
   endfunction
 
   // One rising edge with the inputs now on the ports
@@ -143,34 +165,48 @@
     if (!rst_n) begin
       // A write or read in the reset cycle may or may not take place
       if (w2_valid_m) mem_known[w2_set_m] = 1'b0;
-      rdata_known   = 1'b0;
-      op_data_known = 1'b0;
-      lk1_valid_m   = 1'b0;
-      w2_valid_m    = 1'b0;
-      lk2_valid_m   = 1'b0;
-      lk2_lost_m    = 1'b0;
-      op_valid_m    = 1'b0;
-      op_lost_m     = 1'b0;
-      checking      = 1'b1;
+      rdata_known     = 1'b0;
+      op_data_known   = 1'b0;
+      op_data_loaded  = 1'b0;
+      op_data_kept    = 1'b0;
+      lk1_valid_m     = 1'b0;
+      w2_valid_m      = 1'b0;
+      lk2_valid_m     = 1'b0;
+      lk2_lost_m      = 1'b0;
+      lk2_unmatched_m = 1'b0;
+      op_valid_m      = 1'b0;
+      op_lost_m       = 1'b0;
+      op_unmatched_m  = 1'b0;
+      checking        = 1'b1;
       return;
     end
 
-    if (rd_hold) return;
+    if (rd_hold) begin
+      op_data_kept = 1'b0;
+      return;
+    end
 
     // Output register
-    op_valid_m    = lk2_valid_m;
-    op_lost_m     = lk2_lost_m;
-    op_data_m     = unpack_line(rdata_m);
-    op_data_known = rdata_known && !lk2_lost_m;
-
-    // SRAM cycle. A write takes it and the SRAMs keep the last read data. A
-    // read that meets the write is lost, so op_valid stays low for it.
-    lk2_valid_m = lk1_valid_m && !w2_valid_m;
-    lk2_lost_m  = lk1_valid_m && w2_valid_m;
+    op_valid_m     = lk2_valid_m;
+    op_lost_m      = lk2_lost_m;
+    op_unmatched_m = lk2_unmatched_m;
+    op_data_kept   = op_data_loaded && !lk2_valid_m;
+    if (lk2_valid_m) begin
+      op_data_m      = unpack_line(rdata_m);
+      op_data_known  = rdata_known;
+      op_data_loaded = 1'b1;
+    end
+
+    // SRAM cycle. Only a matched read is performed, and a write takes the
+    // cycle, so a matched read that meets the write is lost.
+    lk2_valid_m     = lk1_valid_m && rd_match && !w2_valid_m;
+    lk2_lost_m      = lk1_valid_m && rd_match && w2_valid_m;
+    lk2_unmatched_m = lk1_valid_m && !rd_match;
     if (w2_valid_m) begin
       mem[w2_set_m]       = w2_line_m;
       mem_known[w2_set_m] = 1'b1;
-    end else if (lk1_valid_m) begin
+    end else if (lk2_valid_m) begin
+      lk2_set_m   = lk1_set_m;
       rdata_m     = mem[lk1_set_m];
       rdata_known = mem_known[lk1_set_m];
     end
@@ -187,6 +223,7 @@
   function automatic void count_scenarios();
     if (!rst_n) begin
       if (lk1_valid_m || lk2_valid_m || op_valid_m || w2_valid_m) reset_in_flight++;
+      hold_match_seen = '0;
       return;
     end
     if (rd_hold) begin
@@ -195,8 +232,15 @@
       if (op_valid_m)                 hold_out++;
       if (w2_valid_m)                 hold_w2++;
       if (w2_valid_m && lk1_valid_m)  hold_write_cycle++;
-    end else if (lk1_valid_m && w2_valid_m) begin
-      lost_reads++;
+      if (lk1_valid_m)                hold_match_seen[rd_match] = 1'b1;
+    end else begin
+      if (lk1_valid_m && rd_match && w2_valid_m)     lost_reads++;
+      if (lk1_valid_m && !rd_match)                  unmatched_reads++;
+      if (!lk1_valid_m && rd_match)                  match_no_read++;
+      if (lk1_valid_m && hold_match_seen[!rd_match]) match_changes++;
+      if (lk1_valid_m && rd_match && !w2_valid_m && lk2_valid_m && lk1_set_m != lk2_set_m)
+        back_to_back++;
+      hold_match_seen = '0;
     end
   endfunction
 
@@ -207,12 +251,16 @@
   // scan_out is 0 in the RTL but carries the chains in the stitched netlist,
   // on which the workload also runs, so it is not judged here
   function automatic void check_outputs();
+    string cause;
     if (!checking) return;
 
+    cause = "";
+    if (op_lost_m)      cause = " for a read whose SRAM cycle was taken by a write";
+    if (op_unmatched_m) cause = " for a read without rd_match";
     if (op_valid !== op_valid_m)
-      fail($sformatf("op_valid %b, expected %b%s", op_valid, op_valid_m,
-                     op_lost_m ? " for a read whose SRAM cycle was taken by a write" : ""));
+      fail($sformatf("op_valid %b, expected %b%s", op_valid, op_valid_m, cause));
     if (op_valid_m) reads_seen++;
+    if ((op_lost_m || op_unmatched_m) && op_data_known) kept_checked++;
 
     if (op_data_known) begin
       data_checked++;
@@ -223,6 +271,9 @@
       end
     end
 
+    // Without a read op_data keeps even a line the model does not know
+    if (op_data_kept && op_data !== op_data_last) fail("op_data changed without a read");
+
     // A held cycle keeps every output, known to the model or not
     if (held_last) begin
       if (op_valid !== op_valid_last) fail("op_valid changed in a held cycle");
@@ -255,15 +306,26 @@
     return line;
   endfunction
 
+  // rd_match with its bias, also in cycles without a read and in holds
+  function automatic bit random_match();
+    if (quiet_inputs) begin
+      // Workload: one read in four matches, as a lookup matches one way's tag
+      if (rd_hold) return rd_match;
+      return lk1_valid_m && $urandom_range(3) == 0;
+    end
+    return $urandom_range(99) < (lk1_valid_m ? match_pct : 50);
+  endfunction
+
   // One cycle: check what the last edge gave, drive, predict the next edge
-  task automatic step(input bit reset, input bit hold, input bit read, input int read_set,
-                      input bit write, input int write_set);
+  task automatic step_match(input bit reset, input bit hold, input bit read, input int read_set,
+                            input bit write, input int write_set, input bit match);
     check_outputs();
     op_valid_last = op_valid;
     op_data_last  = op_data;
 
     rst_n    = !reset;
     rd_hold  = hold;
+    rd_match = match;
     rd_valid = read;
     rd_set   = IDX_W'(read ? read_set : $urandom);
     wr_valid = write;
@@ -280,10 +342,19 @@
     cycle++;
   endtask
 
+  task automatic step(input bit reset, input bit hold, input bit read, input int read_set,
+                      input bit write, input int write_set);
+    step_match(reset, hold, read, read_set, write, write_set, random_match());
+  endtask
+
   task automatic idle(input int cycles);
     repeat (cycles) step(0, 0, 0, 0, 0, 0);
   endtask
 
+  task automatic idle_match(input int cycles, input bit match);
+    repeat (cycles) step_match(0, 0, 0, 0, 0, 0, match);
+  endtask
+
   task automatic reset_cycles(input int cycles);
     repeat (cycles) step(1, $urandom_range(1), $urandom_range(1), $urandom, $urandom_range(1), $urandom);
   endtask
@@ -370,6 +441,74 @@
     end
   endtask
 
+  // ==========================================================================
+  // Directed rd_match cases
+  // ==========================================================================
+
+  // A read registered with rd_match high in its own cycle, then its SRAM
+  // cycle with rd_match as given
+  task automatic single_read(input int set, input bit match);
+    step_match(0, 0, 1, set, 0, 0, 1);
+    step_match(0, 0, 0, 0, 0, 0, match);
+    idle_match(3, 0);
+  endtask
+
+  task automatic run_match_cases();
+    int first;
+    int second;
+    int written;
+
+    first   = $urandom_range(SETS - 1);
+    second  = (first + 1 + $urandom_range(SETS - 2)) % SETS;
+    written = (second + 1 + $urandom_range(SETS - 3)) % SETS;
+    if (written == first) written = (written + 1) % SETS;
+    if (written == second) written = (written + 1) % SETS;
+
+    // Matched read, then an unmatched read that keeps op_data
+    single_read(first, 1);
+    single_read(second, 0);
+    single_read(second, 1);
+    single_read(first, 0);
+
+    // Matched read whose SRAM cycle a write takes, then both sets read back
+    step_match(0, 0, 1, second, 1, written, 0);
+    step_match(0, 0, 0, 0, 0, 0, 1);
+    idle_match(3, 0);
+    single_read(second, 1);
+    single_read(written, 1);
+
+    // Unmatched read beside a write, and a write to the set read next
+    step_match(0, 0, 1, first, 1, second, 1);
+    step_match(0, 0, 1, second, 0, 0, 0);
+    step_match(0, 0, 0, 0, 0, 0, 1);
+    idle_match(3, 0);
+
+    // rd_match high with no read, idle and in a write's SRAM cycle
+    idle_match(4, 1);
+    step_match(0, 0, 0, 0, 1, first, 1);
+    idle_match(4, 1);
+    single_read(first, 1);
+
+    // rd_match turning over in holds of one to three cycles, the read
+    // performed or not by its value in the first free cycle
+    for (int length = 1; length <= 3; length++) begin
+      for (int match = 0; match < 2; match++) begin
+        step_match(0, 0, 1, (match ? first : second), 0, 0, 0);
+        for (int index = 0; index < length; index++)
+          step_match(0, 1, 1, $urandom, $urandom_range(1), $urandom, (index % 2 == 0) ^ match);
+        step_match(0, 0, 0, 0, 0, 0, match);
+        step_match(0, 1, 0, 0, 0, 0, !match);
+        idle_match(3, 0);
+      end
+    end
+
+    // Back-to-back matched reads of different sets, one of them unmatched
+    for (int index = 0; index < 12; index++)
+      step_match(0, 0, 1, (first + index * 5) % SETS, 0, 0, index != 7);
+    step_match(0, 0, 0, 0, 0, 0, 1);
+    idle_match(3, 0);
+  endtask
+
   // Reset at every position of a read and a write in flight, with and without hold
   task automatic run_reset_positions();
     for (int position = 0; position <= 4; position++) begin
@@ -386,9 +525,11 @@
   endtask
 
   task automatic run_directed();
+    match_pct = 80;
     write_all_sets();
     for (int set = 0; set < 16; set++) step(0, 0, 1, set, 0, 0);
     idle(4);
+    run_match_cases();
     run_write_read_order();
     run_hold_positions();
     run_reset_positions();
@@ -412,6 +553,7 @@
       read_pct  = $urandom_range(100);
       write_pct = $urandom_range(60);
       hold_pct  = hold_bias + $urandom_range(40);
+      match_pct = $urandom_range(20, 100);
       case ($urandom_range(2))
         0:       sets = 2;
         1:       sets = 8;
@@ -493,6 +635,7 @@
     errors           = 0;
     cycle            = 0;
     quiet_inputs     = 1'b0;
+    match_pct        = 50;
     reads_seen       = 0;
     data_checked     = 0;
     lost_reads       = 0;
@@ -503,12 +646,18 @@
     hold_write_cycle = 0;
     reset_in_flight  = 0;
     write_then_read  = 0;
+    unmatched_reads  = 0;
+    match_no_read    = 0;
+    match_changes    = 0;
+    back_to_back     = 0;
+    kept_checked     = 0;
     model_clear_memory();
 
     rst_n    = 1'b0;
     rd_valid = 1'b0;
     rd_set   = '0;
     rd_hold  = 1'b0;
+    rd_match = 1'b0;
     wr_valid = 1'b0;
     wr_set   = '0;
     wr_line  = '0;
@@ -537,6 +686,16 @@
     require("hold on a write and a read", hold_write_cycle);
     require("reset with traffic in flight", reset_in_flight);
     require("read of the set just written", write_then_read);
+    require("read without rd_match", unmatched_reads);
+    require("back-to-back matched reads of two sets", back_to_back);
+    require("op_data kept over a read not performed", kept_checked);
+
+    // The workload keeps rd_match low without a read and steady through a
+    // hold, so these two are left to the other runs
+    if (!quiet_inputs) begin
+      require("rd_match without a read", match_no_read);
+      require("rd_match changed in a hold", match_changes);
+    end
 
     $display("%0d cycles, %0d reads delivered, %0d op groups compared, %0d reads lost to a write",
              cycle, reads_seen, data_checked, lost_reads);
