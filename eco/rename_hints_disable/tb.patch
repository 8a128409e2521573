diff -u a/tb/kunzite_moc_tb.sv b/tb/kunzite_moc_tb.sv
--- a/tb/kunzite_moc_tb.sv
+++ b/tb/kunzite_moc_tb.sv
@@ -448,6 +448,12 @@
   int              lines_read_open;
   int              hits_read_open;
   int              hits_narrowed;
+  int              hints_kept_seen;
+  int              hints_cleared_seen;
+  int              hints_open_seen;
+  int              hints_open_lines;
+  bit              hints_banned;
+  int              hints_banned_groups;
   int              marks_kept_seen;
   int              marks_cleared_seen;
   int              marks_either_seen;
@@ -707,15 +713,35 @@
   endfunction
 
   // The line is formed as it reaches the line-write register, when every
-  // write that its groups may have seen is known
+  // write that its groups may have seen is known. Bit 4 is sampled by the
+  // whole line in that cycle, so each reading keeps every hint or none.
   function automatic void form_line(inout wline_t line, input moc_tb_block formed);
     line_image_t   images[$];
+    line_image_t   grouped[$];
+    logic [7:0]    values[$];
+    bit            listed;
     block_result_e result;
-    if (!block_readings(formed, 1'b1, result, images) || result != BLOCK_WRITTEN) begin
+    if (!block_readings(formed, 1'b1, result, grouped) || result != BLOCK_WRITTEN) begin
       fail($sformatf("bench: the line of block %h depends on a FUSE_DIS write in flight",
                      formed.start));
       return;
     end
+    field_values(FIELD_FUSE, cycle, values);
+    foreach (grouped[n]) begin
+      foreach (values[v]) begin
+        line_image_t image;
+        image = values[v][4] ? without_hints(grouped[n]) : grouped[n];
+        listed = 1'b0;
+        foreach (images[k]) if (images[k] == image) listed = 1'b1;
+        if (!listed) images.push_back(image);
+      end
+    end
+    foreach (values[v]) begin
+      if (values[v][4] != values[0][4]) begin
+        hints_open_lines++;
+        break;
+      end
+    end
     line.tag_word = images[0].tag_word;
     line.line     = images[0].line;
     line.reading  = 0;
@@ -1017,11 +1043,33 @@
     end
   endfunction
 
+  // An op whose sources the hint rules cover
+  function automatic bit hint_sources(input op_t op);
+    return (op.kind == KIND_SINGLE || op.kind == KIND_CB) && (op.rn_v || op.rm_v);
+  endfunction
+
   function automatic bit marks_move(input op_t op);
     return op.kind == KIND_SINGLE && op.cls == CLS_MOV && op.rd_v && op.rn_v && !op.rm_v &&
            op.rd != 5'd31 && op.rn != 5'd31;
   endfunction
 
+  // Slots whose hints the readings of a line leave open
+  function automatic logic [7:0] hints_open(input lookup_result_t want);
+    logic [7:0] open;
+    slot_t first;
+    slot_t other;
+    open = '0;
+    if (want.reading == 0 || !line_readings.exists(want.reading)) return open;
+    foreach (line_readings[want.reading].images[n]) begin
+      for (int k = 0; k < SLOTS; k++) begin
+        first = line_readings[want.reading].images[0].line[SLOT_W*k +: SLOT_W];
+        other = line_readings[want.reading].images[n].line[SLOT_W*k +: SLOT_W];
+        if ({first.hint_rn, first.hint_rm} != {other.hint_rn, other.hint_rm}) open[k] = 1'b1;
+      end
+    end
+    return open;
+  endfunction
+
   // Slots whose elim the readings of a line leave open
   function automatic logic [7:0] marks_open(input lookup_result_t want);
     logic [7:0] open;
@@ -1112,12 +1160,14 @@
     op_t want;
     lookup_result_t expected;
     logic [7:0] open;
+    logic [7:0] hints_unknown;
     check_ready("fill_ready", fill_ready, 1'b1);
     check_ready("lk_ready", lk_ready, exp_lk_ready);
     if (rn_valid !== exp_rn_valid) begin
       fail($sformatf("rn_valid is %0b, expected %0b", rn_valid, exp_rn_valid));
     end else if (exp_rn_valid) begin
       open = marks_open(exp_out.result);
+      hints_unknown = hints_open(exp_out.result);
       expected = narrow_reading(exp_out.result);
       if (rn_set !== expected.set || rn_way !== expected.way ||
           rn_count !== expected.count || rn_pair !== expected.pair_map)
@@ -1127,6 +1177,9 @@
       for (int k = 0; k < SLOTS; k++) begin
         got = rn_ops[OP_W*k +: OP_W];
         want = expected.ops[OP_W*k +: OP_W];
+        if (rn_ready && hints_unknown[k]) hints_open_seen++;
+        else if (rn_ready && (want.hint_rn[3] || want.hint_rm[3])) hints_kept_seen++;
+        else if (rn_ready && hint_sources(want)) hints_cleared_seen++;
         if (rn_ready && open[k]) marks_either_seen++;
         else if (rn_ready && marks_move(want) && want.elim) marks_kept_seen++;
         else if (rn_ready && marks_move(want)) marks_cleared_seen++;
@@ -1622,6 +1675,15 @@
       captured_ops.push_back(rn_ops);
       captured_pairs.push_back(rn_pair);
     end
+    if (rn_valid && rn_ready && hints_banned) begin
+      hints_banned_groups++;
+      for (int k = 0; k < SLOTS; k++) begin
+        op = rn_ops[OP_W*k +: OP_W];
+        if (op.hint_rn !== 4'd0 || op.hint_rm !== 4'd0)
+          fail($sformatf("op %0d of set %0d way %0d has hints %h %h after the flush", k, rn_set,
+                         rn_way, op.hint_rn, op.hint_rm));
+      end
+    end
     if (rn_valid && rn_ready && marks_banned) begin
       marks_banned_groups++;
       for (int k = 0; k < SLOTS; k++) begin
@@ -2054,8 +2116,8 @@
                      random_start(rand_range(0, SETS - 1)));
     end
 
-    // Every combination of the rules and move elimination disabled
-    for (int mask = 1; mask < 16; mask++) begin
+    // Every combination of the rules, move elimination and hints disabled
+    for (int mask = 1; mask < 32; mask++) begin
       csr_write(12'h008, 32'(mask));
       next_cycle(8);
       fill_and_probe({cmp_reg(1, 2), bcond(4'd1, 32'd16), adrp(3, 32'd5), addi(3, 3, 32'd9),
@@ -2211,7 +2273,7 @@
     // Random blocks, rules sometimes disabled
     for (int k = 0; k < 150; k++) begin
       if (k % 50 == 25) begin
-        csr_write(12'h008, 32'(rand_range(0, 15)));
+        csr_write(12'h008, 32'(rand_range(0, 31)));
         next_cycle(8);
       end
       random_block(insns, rand_range(1, 16), 50, 30, 4);
@@ -2932,7 +2994,7 @@
     end
     for (int k = 0; k < 12; k++) begin
       axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
-      axi_write(12'h008, 32'(rand_range(0, 15)), 4'hf, rand_range(0, 2), ok);
+      axi_write(12'h008, 32'(rand_range(0, 31)), 4'hf, rand_range(0, 2), ok);
       csr_check(12'h008);
       csr_check(12'h028);
     end
@@ -2942,14 +3004,14 @@
     // Back to back at the tightest timing, writes then reads, then both at once
     axi_tight_writes({12'h028, 12'h008, 12'h010, 12'h014, 12'h018, 12'h008, 12'h020, 12'h028,
                       12'h01C, 12'h024},
-                     {rand32(), 32'(rand_range(0, 15)), rand32(), rand32(), rand32(),
-                      32'(rand_range(0, 15)), rand32(), rand32(), rand32(), rand32()});
+                     {rand32(), 32'(rand_range(0, 31)), rand32(), rand32(), rand32(),
+                      32'(rand_range(0, 31)), rand32(), rand32(), rand32(), rand32()});
     axi_tight_reads({12'h010, 12'h014, 12'h018, 12'h01C, 12'h008, 12'h020, 12'h024, 12'h028,
                      12'h000, 12'h010, 12'h00C, 12'h028});
     fork
       axi_tight_writes({12'h028, 12'h008, 12'h020, 12'h028, 12'h008, 12'h020},
-                       {rand32(), 32'(rand_range(0, 15)), rand32(), rand32(),
-                        32'(rand_range(0, 15)), rand32()});
+                       {rand32(), 32'(rand_range(0, 31)), rand32(), rand32(),
+                        32'(rand_range(0, 31)), rand32()});
       axi_tight_reads({12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h010, 12'h014});
     join
     axi_tight_reads({12'h028, 12'h008, 12'h020});
@@ -2967,7 +3029,7 @@
       fork
         case (k % 4)
           0: axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
-          1: axi_write(12'h008, 32'(rand_range(0, 15)), 4'hf, rand_range(0, 2), ok);
+          1: axi_write(12'h008, 32'(rand_range(0, 31)), 4'hf, rand_range(0, 2), ok);
           2: axi_write(12'h018, rand32(), 4'hf, rand_range(0, 2), ok);
           default: axi_write(12'h024, rand32(), 4'hf, rand_range(0, 2), ok);
         endcase
@@ -3120,7 +3182,7 @@
     // AXI reset alone: the core keeps running, configuration returns to reset
     for (int round = 0; round < 4; round++) begin
       for (int k = 0; k < 6; k++) place_block(fixed_start(k), 2);
-      axi_write(12'h008, 32'hf, 4'hf, 0, ok);
+      axi_write(12'h008, 32'h1f, 4'hf, 0, ok);
       next_cycle(4);
       fork
         begin
@@ -3174,7 +3236,7 @@
 
     // Both at the minimum length, mid-traffic
     for (int round = 0; round < 4; round++) begin
-      axi_write(12'h008, 32'(round * 5), 4'hf, 0, ok);
+      axi_write(12'h008, 32'(round * 7), 4'hf, 0, ok);
       for (int k = 0; k < 50; k++) begin
         traffic_step();
         next_cycle();
@@ -3434,7 +3496,7 @@
       pair_stream(40, 16 * round, sent);
       for (int k = 0; k < 8; k++) begin
         next_cycle(rand_range(1, 12));
-        csr_write(12'h008, 32'(rand_range(0, 15)));
+        csr_write(12'h008, 32'(rand_range(0, 31)));
       end
       wait_quiet(2);
       foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
@@ -3641,11 +3703,11 @@
     axi_write(12'h008, 32'h8, 4'hf, 0, ok);
     read_expect(12'h008, 32'h8, "FUSE_DIS after a write of 0x8");
     axi_write(12'h008, 32'hffff_ffff, 4'hf, 1, ok);
-    read_expect(12'h008, 32'hf, "FUSE_DIS after a write of all ones");
+    read_expect(12'h008, 32'h1f, "FUSE_DIS after a write of all ones");
     axi_write(12'h008, 32'h0, 4'h0, 2, ok);
-    read_expect(12'h008, 32'hf, "FUSE_DIS after a write with every strobe low");
-    axi_write(12'h008, 32'hffff_fff7, 4'hf, 0, ok);
-    read_expect(12'h008, 32'h7, "FUSE_DIS after bit 3 alone was cleared");
+    read_expect(12'h008, 32'h1f, "FUSE_DIS after a write with every strobe low");
+    axi_write(12'h008, 32'hffff_ffe7, 4'hf, 0, ok);
+    read_expect(12'h008, 32'h7, "FUSE_DIS after bits 4 and 3 were cleared");
     axi_write(12'h008, 32'hffff_ff08, 4'b1110, 1, ok);
     read_expect(12'h008, 32'h7, "FUSE_DIS after a write with the strobe of byte 0 low");
     axi_write(12'h008, 32'h0000_0008, 4'b0001, 2, ok);
@@ -3842,6 +3904,253 @@
   endtask
 
   // ==========================================================================
+  // hints_off: FUSE_DIS bit 4 against lines, the window, resets and a flush
+  // ==========================================================================
+
+  // Every slot of this block but the last has a hint to give
+  function automatic void hint_block(output insn_t insns[$]);
+    insns = {alu(1, 2, 3), alu(4, 1, 2), mov(5, 4), alu(6, 5, 1), cmp_reg(6, 4), bcond(4'd2, 32'd8),
+             branch(32'd3)};
+  endfunction
+
+  // One lookup on a quiet pipeline, and its hints and elim marks. With hints
+  // on, slots 0 to 5 carry {hint_rn, hint_rm} of 00, 80, 90, a8, b9 and 00.
+  task automatic expect_hints(input logic [PC_W-1:0] start, input bit hints_on,
+                              input logic [7:0] marks, input string what);
+    logic [7:0] want[SLOTS];
+    op_t op;
+    want = '{8'h00, 8'h80, 8'h90, 8'ha8, 8'hb9, 8'h00, 8'h00, 8'h00};
+    captured_ops.delete();
+    captured_pairs.delete();
+    capture_on = 1'b1;
+    probe(start, 6);
+    wait_quiet(2);
+    capture_on = 1'b0;
+    if (captured_ops.size() != 1) begin
+      fail($sformatf("hints_off: %s gave %0d op groups, expected one", what, captured_ops.size()));
+      return;
+    end
+    for (int k = 0; k < SLOTS; k++) begin
+      op = captured_ops[0][OP_W*k +: OP_W];
+      if ({op.hint_rn, op.hint_rm} !== (hints_on ? want[k] : 8'h00))
+        fail($sformatf("hints_off: %s, op %0d has hints %h, expected %h", what, k,
+                       {op.hint_rn, op.hint_rm}, hints_on ? want[k] : 8'h00));
+      if (op.elim !== marks[k])
+        fail($sformatf("hints_off: %s, op %0d has elim %b, expected %b", what, k, op.elim, marks[k]));
+    end
+  endtask
+
+  task automatic place_hints(input logic [PC_W-1:0] start, input int max_group = 8);
+    insn_t insns[$];
+    hint_block(insns);
+    push_block(insns, start, max_group);
+    wait_quiet(2);
+  endtask
+
+  // Blocks with register chains in groups of one to three, one set each
+  task automatic hint_stream(input int blocks, input int first_set, inout probe_t sent[$]);
+    insn_t insns[$];
+    probe_t entry;
+    for (int b = 0; b < blocks; b++) begin
+      insns.delete();
+      repeat (rand_range(2, 7)) begin
+        case (rand_range(0, 3))
+          0: insns.push_back(alu(rand_range(0, 3), rand_range(0, 3), rand_range(0, 3)));
+          1: insns.push_back(mov(rand_range(0, 3), rand_range(0, 3)));
+          2: insns.push_back(cmp_reg(rand_range(0, 3), rand_range(0, 3)));
+          default: insns.push_back(random_single());
+        endcase
+      end
+      insns.push_back(branch(32'(b)));
+      entry.start = random_start((first_set + b) % SETS);
+      entry.exit_offset = 4'(insns.size() - 1);
+      push_block(insns, entry.start, 3);
+      sent.push_back(entry);
+    end
+  endtask
+
+  // First group before the write is taken, second group after its response
+  task automatic straddle_hints(input logic [PC_W-1:0] start, input int split_at,
+                                input logic [31:0] value, input bit hints_on,
+                                input logic [7:0] marks, input string what);
+    insn_t insns[$];
+    insn_t first[$];
+    insn_t second[$];
+    hint_block(insns);
+    for (int k = 0; k < insns.size(); k++) begin
+      if (k < split_at) first.push_back(insns[k]);
+      else second.push_back(insns[k]);
+    end
+    push_group(first, start, 1'b1, 1'b0);
+    while (traffic.fill_queue.size() > 0) next_cycle();
+    next_cycle(4);
+    csr_write(12'h008, value);
+    push_group(second, start + PC_W'(first.size()), 1'b0, 1'b1);
+    wait_quiet(2);
+    expect_hints(start, hints_on, marks, what);
+  endtask
+
+  task automatic run_hints_off();
+    logic [PC_W-1:0] starts[$];
+    probe_t sent[$];
+    logic [31:0] data;
+    int kept;
+    int cleared;
+    int open;
+    int lines;
+    int banned;
+    bit ok;
+    rn_mode = RN_READY;
+
+    // Reset value, read-back and strobes
+    read_expect(12'h008, 32'h0, "FUSE_DIS after reset");
+    axi_write(12'h008, 32'h10, 4'hf, 0, ok);
+    read_expect(12'h008, 32'h10, "FUSE_DIS after a write of 0x10");
+    axi_write(12'h008, 32'hffff_ffff, 4'hf, 1, ok);
+    read_expect(12'h008, 32'h1f, "FUSE_DIS after a write of all ones");
+    axi_write(12'h008, 32'h0, 4'h0, 2, ok);
+    read_expect(12'h008, 32'h1f, "FUSE_DIS after a write with every strobe low");
+    axi_write(12'h008, 32'hffff_ffef, 4'hf, 0, ok);
+    read_expect(12'h008, 32'h0f, "FUSE_DIS after bit 4 alone was cleared");
+    axi_write(12'h008, 32'hffff_ff10, 4'b1110, 1, ok);
+    read_expect(12'h008, 32'h0f, "FUSE_DIS after a write with the strobe of byte 0 low");
+    axi_write(12'h008, 32'h0000_0010, 4'b0001, 2, ok);
+    read_expect(12'h008, 32'h10, "FUSE_DIS after a write of byte 0 alone");
+    axi_write(12'h008, 32'h0, 4'hf, 0, ok);
+    csr_check(12'h008);
+
+    // Hints, then none for new lines while cached lines keep theirs
+    starts = {fixed_start(70), fixed_start(71), fixed_start(72), fixed_start(73)};
+    place_hints(starts[0]);
+    expect_hints(starts[0], 1'b1, 8'b0000_0100, "a line filled with bit 4 clear");
+    csr_write(12'h008, 32'h10);
+    place_hints(starts[1], 3);
+    expect_hints(starts[1], 1'b0, 8'b0000_0100, "a line filled with bit 4 set");
+    expect_hints(starts[0], 1'b1, 8'b0000_0100, "a line cached before bit 4 was set");
+
+    // Bit 4 with bit 3, then each alone again
+    csr_write(12'h008, 32'h18);
+    place_hints(starts[2], 2);
+    expect_hints(starts[2], 1'b0, 8'b0000_0000, "a line filled with bits 4 and 3 set");
+    csr_write(12'h008, 32'h08);
+    place_hints(starts[3], 2);
+    expect_hints(starts[3], 1'b1, 8'b0000_0000, "a line filled with bit 3 alone set");
+
+    // Hints come back for new lines, and for cached ones after a flush
+    csr_write(12'h008, 32'h0);
+    place_hints(fixed_start(74), 4);
+    expect_hints(fixed_start(74), 1'b1, 8'b0000_0100, "a line filled after bit 4 was cleared");
+    expect_hints(starts[1], 1'b0, 8'b0000_0100, "a line cached while bit 4 was set");
+    csr_write(12'h004, 32'h3);
+    place_hints(starts[1]);
+    expect_hints(starts[1], 1'b1, 8'b0000_0100, "a line filled again after a flush");
+
+    // A block across the write: its line enters W1 after the response, so
+    // every slot follows the new bit 4, those of the first group included.
+    // The pair at positions 4 and 5 straddles at split 5 and follows bit 0
+    // of the later group.
+    straddle_hints(fixed_start(75), 2, 32'h10, 1'b0, 8'b0000_0100, "a block across bit 4 rising");
+    straddle_hints(fixed_start(76), 3, 32'h00, 1'b1, 8'b0000_0100, "a block across bit 4 falling");
+    straddle_hints(fixed_start(77), 5, 32'h11, 1'b0, 8'b0000_0100,
+                   "a straddling pair across bits 4 and 0 rising");
+    straddle_hints(fixed_start(78), 5, 32'h00, 1'b1, 8'b0000_0100,
+                   "a straddling pair across bits 4 and 0 falling");
+
+    // Lines in every position against writes of bit 4. Those that enter W1
+    // between the taking and the response may keep every hint or none.
+    kept = hints_kept_seen;
+    cleared = hints_cleared_seen;
+    open = hints_open_seen;
+    lines = hints_open_lines;
+    for (int round = 0; round < 4; round++) begin
+      sent.delete();
+      hint_stream(60, 32 * round, sent);
+      for (int k = 0; k < 8; k++) begin
+        next_cycle(rand_range(1, 12));
+        case (rand_range(0, 3))
+          0: csr_write(12'h008, 32'h10);
+          1: csr_write(12'h008, 32'h18);
+          2: csr_write(12'h008, 32'h01);
+          default: csr_write(12'h008, 32'h00);
+        endcase
+      end
+      wait_quiet(2);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      wait_quiet(2);
+    end
+    csr_write(12'h008, 32'h0);
+    if (hints_kept_seen == kept || hints_cleared_seen == cleared || hints_open_seen == open ||
+        hints_open_lines == lines)
+      fail($sformatf("hints_off: the stream met %0d kept, %0d cleared and %0d open hints in %0d open lines",
+                     hints_kept_seen - kept, hints_cleared_seen - cleared, hints_open_seen - open,
+                     hints_open_lines - lines));
+
+    // Core reset alone: bit 4 is kept
+    csr_write(12'h008, 32'h10);
+    sent.delete();
+    hint_stream(30, 10, sent);
+    next_cycle(rand_range(10, 30));
+    core_reset(8);
+    read_expect(12'h008, 32'h10, "FUSE_DIS after a core reset");
+    wait_quiet(2);
+    place_hints(fixed_start(79));
+    expect_hints(fixed_start(79), 1'b0, 8'b0000_0100, "a line filled after a core reset");
+    foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+    wait_quiet(2);
+
+    // AXI reset alone: bit 4 returns to 0 while fills go on
+    place_hints(fixed_start(80));
+    sent.delete();
+    hint_stream(50, 50, sent);
+    next_cycle(rand_range(10, 30));
+    axi_reset(8);
+    wait_axi_up();
+    read_expect(12'h008, 32'h0, "FUSE_DIS after an AXI reset");
+    wait_quiet(2);
+    place_hints(fixed_start(81));
+    expect_hints(fixed_start(81), 1'b1, 8'b0000_0100, "a line filled after an AXI reset");
+    expect_hints(fixed_start(80), 1'b0, 8'b0000_0100, "a line cached before an AXI reset");
+    foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+    wait_quiet(2);
+
+    // A flush right behind the bit, offered while the bit's response waits
+    // and after it, with no block starting during the flush. No line hit after
+    // the flush response carries a hint.
+    for (int round = 0; round < 2; round++) begin
+      starts.delete();
+      for (int k = 0; k < 4; k++) begin
+        starts.push_back(fixed_start(82 + 4 * round + k));
+        place_hints(starts[k], rand_range(1, 8));
+      end
+      expect_hints(starts[0], 1'b1, 8'b0000_0100, "a line cached before bit 4 and a flush");
+      sent.delete();
+      hint_stream(40, 20 + 50 * round, sent);
+      next_cycle(rand_range(4, 20));
+      axi_write_pair(12'h008, 32'h10, 12'h004, 32'h3, round == 0, 1'b1);
+      wait_quiet(2);
+      banned = hints_banned_groups;
+      hints_banned = 1'b1;
+      foreach (starts[k]) probe(starts[k], 6);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      wait_quiet(2);
+      hint_stream(10, 110, sent);
+      wait_quiet(2);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      wait_quiet(2);
+      hints_banned = 1'b0;
+      if (hints_banned_groups == banned) fail("hints_off: no line hit after the flush");
+      csr_write(12'h008, 32'h0);
+    end
+
+    place_hints(starts[0]);
+    expect_hints(starts[0], 1'b1, 8'b0000_0100, "a line filled after bit 4 was cleared");
+    $display("hints_off: %0d slots kept hints, %0d had none, %0d were left open in %0d lines, %0d groups after a flush",
+             hints_kept_seen, hints_cleared_seen, hints_open_seen, hints_open_lines,
+             hints_banned_groups);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3860,6 +4169,7 @@
       "enable_hold":    run_enable_hold();
       "fuse_window":    run_fuse_window();
       "move_elim":      run_move_elim();
+      "hints_off":      run_hints_off();
       default:          fail($sformatf("unknown test %s", name));
     endcase
     rn_mode = RN_READY;
@@ -3913,6 +4223,12 @@
     lines_read_open = 0;
     hits_read_open  = 0;
     hits_narrowed   = 0;
+    hints_kept_seen = 0;
+    hints_cleared_seen = 0;
+    hints_open_seen = 0;
+    hints_open_lines = 0;
+    hints_banned    = 1'b0;
+    hints_banned_groups = 0;
     marks_kept_seen = 0;
     marks_cleared_seen = 0;
     marks_either_seen = 0;
