diff -ruN a/tb/kunzite_moc_tb.sv b/tb/kunzite_moc_tb.sv
--- a/tb/kunzite_moc_tb.sv
+++ b/tb/kunzite_moc_tb.sv
@@ -143,6 +143,14 @@
     .s_axi_rready  (s_axi_rready)
   );
 
+  // The gated SRAM models judge their clocking rule only while the test
+  // enable in sram_rule_pkg is low. Releases 2.0 and 3.0 take the plain model
+  // at the top, which comes without that package, so the copy is built only
+  // where the design description defines SRAM_RULE.
+`ifdef SRAM_RULE
+  always @(scan_en) sram_rule_pkg::test_enable = scan_en;
+`endif
+
   // ==========================================================================
   // Random numbers
   // ==========================================================================
@@ -424,7 +432,6 @@
 
   // Expected outputs of the coming cycle
   bit              exp_ready_low;
-  bit              exp_ready_free;
   bit              exp_lk_ready;
   bit              exp_rn_valid;
   group_out_t      exp_out;
@@ -1023,13 +1030,13 @@
     core_sync1 = rst_n;
     in_reset   = !core_sync2;
 
-    // Outputs of the coming cycle
-    exp_ready_low  = in_reset && prev_reset;
-    exp_ready_free = in_reset != prev_reset;
+    // Outputs of the coming cycle. The readies come from registers that the
+    // reset clears, so they stay low for one cycle after it.
+    exp_ready_low  = in_reset || prev_reset;
     exp_lk_ready   = !hold;
-    exp_rn_valid   = out_reg.valid;
+    exp_rn_valid   = out_reg.valid && !in_reset;
     exp_out        = out_reg;
-    exp_resp_valid = resp_valid;
+    exp_resp_valid = resp_valid && !in_reset;
     exp_resp_hit   = resp_hit;
   endfunction
 
@@ -1037,8 +1044,8 @@
     if (value === 1'bx || value === 1'bz) begin
       fail($sformatf("%s is unknown", name));
     end else if (exp_ready_low) begin
-      if (value) fail($sformatf("%s is high while the core domain is in reset", name));
-    end else if (!exp_ready_free && value !== expected) begin
+      if (value) fail($sformatf("%s is high in a cycle of the core reset or the first after it", name));
+    end else if (value !== expected) begin
       fail($sformatf("%s is %0b, expected %0b", name, value, expected));
     end
   endfunction
@@ -3375,6 +3382,116 @@
   endtask
 
   // ==========================================================================
+  // reset_entry: core ports in the cycles around a core reset
+  // ==========================================================================
+
+  function automatic string core_ports();
+    return $sformatf("fill_ready %b, lk_ready %b, lk_resp_valid %b, rn_valid %b",
+                     fill_ready, lk_ready, lk_resp_valid, rn_valid);
+  endfunction
+
+  // rst_n falls in cycle x and is low at 8 edges. A1 ends x and A2 ends x+1,
+  // so x+2 to x+9 are in reset, x+10 starts at R2 and x+11 at R3. Lookups that
+  // hit and groups are offered in every cycle, so that up to the reset both
+  // readies are high and a hit is on the rename port. With rename stalled the
+  // hit is held there and lk_ready is low instead.
+  //
+  // The groups belong to one block that grows past the line and is dropped,
+  // because a line write takes the SRAM cycle of a lookup in its way and
+  // could turn the hit at the reset into a miss.
+  task automatic reset_entry_round(input bit stalled);
+    int offset;
+
+    for (int k = 0; k < 4; k++) place_block(fixed_start(k), 2);
+    rn_mode = RN_READY;
+    for (int k = 0; k < 40; k++) probe(fixed_start(k % 4), 1);
+    for (int k = 0; k < 40; k++)
+      push_group({alu(1, 2, 3), alu(4, 5, 6), alu(7, 8, 9)}, fixed_start(16) + 46'(3 * k),
+                 k == 0, 1'b0);
+    next_cycle(12);
+    if (stalled) begin
+      rn_mode = RN_STALL;
+      next_cycle(4);
+    end
+
+    // Cycle x
+    rst_n = 1'b0;
+    for (offset = 1; offset <= 11; offset++) begin
+      next_cycle();
+      case (offset)
+        1: begin
+          if (fill_ready !== 1'b1 || lk_ready !== !stalled || rn_valid !== 1'b1 ||
+              lk_resp_valid !== !stalled)
+            fail($sformatf("reset_entry: %s in cycle x+1, the case was not reached", core_ports()));
+        end
+        3: begin
+          if (fill_valid !== 1'b1 || lk_valid !== 1'b1)
+            fail("reset_entry: no group or lookup was offered in the first cycle in reset");
+        end
+        default: ;
+      endcase
+      if (offset >= 2 && offset <= 10 &&
+          (fill_ready !== 1'b0 || lk_ready !== 1'b0 || lk_resp_valid !== 1'b0 || rn_valid !== 1'b0))
+        fail($sformatf("reset_entry: %s in cycle x+%0d, all four must be low", core_ports(), offset));
+      if (offset == 11 && (fill_ready !== 1'b1 || lk_ready !== 1'b1))
+        fail($sformatf("reset_entry: %s in cycle x+11, which starts at R3", core_ports()));
+      if (offset == 8) begin
+        rst_n = 1'b1;
+        probe_reset_values();
+      end
+    end
+
+    // The group and lookup held through the reset are taken at R3
+    rn_mode = RN_READY;
+    wait_quiet(4);
+    check_counters();
+  endtask
+
+  task automatic run_reset_entry();
+    reset_entry_round(1'b0);
+    reset_entry_round(1'b1);
+    $display("reset_entry: core ports low from the first cycle in reset, readies high from R3");
+  endtask
+
+  // ==========================================================================
+  // shift: scan shift between functional traffic
+  // ==========================================================================
+
+  localparam int SHIFT_CYCLES = 200;
+
+  // scan_en opens every clock gate, so each SRAM is clocked with its chip
+  // enable low. In a netlist the chains shift every register, so nothing is
+  // judged in shift and both resets follow it.
+  task automatic run_shift();
+    for (int k = 0; k < 8; k++) place_block(fixed_start(k), 2);
+    for (int k = 0; k < 8; k++) probe(fixed_start(k), 1);
+    wait_quiet(4);
+    check_counters();
+
+    // Shift, with the functional inputs and the agent idle
+    model_on     = 1'b0;
+    axi_check_on = 1'b0;
+    test_mode    = 1'b1;
+    scan_en      = 1'b1;
+    repeat (SHIFT_CYCLES) begin
+      scan_in = 8'(rand32());
+      next_cycle();
+    end
+    scan_en   = 1'b0;
+    test_mode = 1'b0;
+    scan_in   = 8'h00;
+
+    // Functional mode after both resets: the lines are gone, then hit again
+    start_run();
+    for (int k = 0; k < 8; k++) probe(fixed_start(k), 1);
+    wait_quiet(2);
+    for (int k = 0; k < 8; k++) place_block(fixed_start(k), 2);
+    for (int k = 0; k < 8; k++) probe(fixed_start(k), 1);
+    wait_quiet(4);
+    $display("shift: %0d cycles with scan_en high, then both resets", SHIFT_CYCLES);
+  endtask
+
+  // ==========================================================================
   // enable_hold: CTRL.enable written while rename holds the pipeline
   // ==========================================================================
 
@@ -4166,6 +4283,8 @@
       "reset_alone":    run_reset_alone();
       "reset_together": run_reset_together();
       "reset_crossing": run_reset_crossing();
+      "reset_entry":    run_reset_entry();
+      "shift":          run_shift();
       "enable_hold":    run_enable_hold();
       "fuse_window":    run_fuse_window();
       "move_elim":      run_move_elim();
@@ -4244,7 +4363,6 @@
     model_clear();
     axi_model_reset();
     exp_ready_low   = 1'b0;
-    exp_ready_free  = 1'b1;
 
     rst_n         = 1'b0;
     axi_rst_n     = 1'b0;
diff -ruN a/tb/moc_bank_tb.sv b/tb/moc_bank_tb.sv
--- a/tb/moc_bank_tb.sv
+++ b/tb/moc_bank_tb.sv
@@ -70,6 +70,10 @@
     .scan_out (scan_out)
   );
 
+  // The gated SRAM models judge their clocking rule only while the test
+  // enable in sram_rule_pkg is low
+  always @(scan_en) sram_rule_pkg::test_enable = scan_en;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -592,6 +596,31 @@
   endtask
 
   // ==========================================================================
+  // Shift
+  // ==========================================================================
+
+  localparam int SHIFT_CYCLES = 200;
+
+  // scan_en opens every clock gate, so each SRAM is clocked with its chip
+  // enable low. In a netlist the chains shift every register and may write
+  // the SRAMs, so nothing is judged in shift, and the bank is reset and
+  // written again by the directed cases after it.
+  task automatic run_shift();
+    write_all_sets();
+    for (int set = 0; set < 16; set++) step(0, 0, 1, set, 0, 0);
+    idle(4);
+
+    model_clear_memory();
+    scan_en = 1'b1;
+    repeat (SHIFT_CYCLES) step_match(0, 0, 0, 0, 0, 0, 0);
+    scan_en = 1'b0;
+
+    reset_cycles(8);
+    run_directed();
+    $display("shift: %0d cycles with scan_en high, then a reset", SHIFT_CYCLES);
+  endtask
+
+  // ==========================================================================
   // Clock and watchdog
   // ==========================================================================
 
@@ -670,6 +699,7 @@
 
     case (test_name)
       "directed": run_directed();
+      "shift":    run_shift();
       "random":   run_random(0);
       "hold":     run_random(40);
       "workload": run_workload();
