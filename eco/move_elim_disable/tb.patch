diff -u a/tb/kunzite_moc_tb.sv b/tb/kunzite_moc_tb.sv
--- a/tb/kunzite_moc_tb.sv
+++ b/tb/kunzite_moc_tb.sv
@@ -219,6 +219,7 @@
   bit     sampled_hits[$];
 
   int fill_idle_pct;
+  bit block_starts_held;
   int lookup_idle_pct;
   int rn_mode;
   int rn_ready_pct;
@@ -238,7 +239,8 @@
     // Fill port: a presented group stays until it is taken
     if (!fill_valid || fill_taken_flag) begin
       fill_taken_flag = 1'b0;
-      if (traffic.fill_queue.size() > 0 && !chance(fill_idle_pct)) begin
+      if (traffic.fill_queue.size() > 0 && !chance(fill_idle_pct) &&
+          !(block_starts_held && traffic.fill_queue[0].start)) begin
         group_t group;
         logic [SLOTS*INSN_W-1:0] noise;
         group = traffic.fill_queue[0];
@@ -446,6 +448,14 @@
   int              lines_read_open;
   int              hits_read_open;
   int              hits_narrowed;
+  int              marks_kept_seen;
+  int              marks_cleared_seen;
+  int              marks_either_seen;
+  bit              marks_banned;
+  int              marks_banned_groups;
+  bit              capture_on;
+  logic [SLOTS*OP_W-1:0] captured_ops[$];
+  logic [7:0]      captured_pairs[$];
 
   function automatic void model_clear();
     cache.reset();
@@ -1007,6 +1017,28 @@
     end
   endfunction
 
+  function automatic bit marks_move(input op_t op);
+    return op.kind == KIND_SINGLE && op.cls == CLS_MOV && op.rd_v && op.rn_v && !op.rm_v &&
+           op.rd != 5'd31 && op.rn != 5'd31;
+  endfunction
+
+  // Slots whose elim the readings of a line leave open
+  function automatic logic [7:0] marks_open(input lookup_result_t want);
+    logic [7:0] open;
+    slot_t first;
+    slot_t other;
+    open = '0;
+    if (want.reading == 0 || !line_readings.exists(want.reading)) return open;
+    foreach (line_readings[want.reading].images[n]) begin
+      for (int k = 0; k < SLOTS; k++) begin
+        first = line_readings[want.reading].images[0].line[SLOT_W*k +: SLOT_W];
+        other = line_readings[want.reading].images[n].line[SLOT_W*k +: SLOT_W];
+        if (first.elim != other.elim) open[k] = 1'b1;
+      end
+    end
+    return open;
+  endfunction
+
   function automatic lookup_result_t reading_result(input lookup_result_t base,
                                                     input line_image_t image);
     lookup_result_t result;
@@ -1079,11 +1111,13 @@
     op_t got;
     op_t want;
     lookup_result_t expected;
+    logic [7:0] open;
     check_ready("fill_ready", fill_ready, 1'b1);
     check_ready("lk_ready", lk_ready, exp_lk_ready);
     if (rn_valid !== exp_rn_valid) begin
       fail($sformatf("rn_valid is %0b, expected %0b", rn_valid, exp_rn_valid));
     end else if (exp_rn_valid) begin
+      open = marks_open(exp_out.result);
       expected = narrow_reading(exp_out.result);
       if (rn_set !== expected.set || rn_way !== expected.way ||
           rn_count !== expected.count || rn_pair !== expected.pair_map)
@@ -1093,6 +1127,9 @@
       for (int k = 0; k < SLOTS; k++) begin
         got = rn_ops[OP_W*k +: OP_W];
         want = expected.ops[OP_W*k +: OP_W];
+        if (rn_ready && open[k]) marks_either_seen++;
+        else if (rn_ready && marks_move(want) && want.elim) marks_kept_seen++;
+        else if (rn_ready && marks_move(want)) marks_cleared_seen++;
         if (got !== want)
           fail($sformatf("op %0d of set %0d way %0d is %h, expected %h", k,
                          expected.set, expected.way, got, want));
@@ -1568,6 +1605,7 @@
     bit axi_in_reset;
     bit axi_low;
     bit axi_sync1_prev;
+    op_t op;
 
     // Register writes taken or answered at the edge that started this cycle
     while (cfg_answer_posts.size() > 0) cfg_close(cfg_answer_posts.pop_front(), cycle - 1, 1'b0);
@@ -1580,6 +1618,19 @@
 
     // Core side
     if (model_on) check_outputs();
+    if (rn_valid && rn_ready && capture_on) begin
+      captured_ops.push_back(rn_ops);
+      captured_pairs.push_back(rn_pair);
+    end
+    if (rn_valid && rn_ready && marks_banned) begin
+      marks_banned_groups++;
+      for (int k = 0; k < SLOTS; k++) begin
+        op = rn_ops[OP_W*k +: OP_W];
+        if (op.elim === 1'b1)
+          fail($sformatf("op %0d of set %0d way %0d is marked for elimination after the flush",
+                         k, rn_set, rn_way));
+      end
+    end
     if (measure_on && rn_valid && rn_ready) measure_ops += longint'(rn_count);
     if (measure_on && exp_rn_valid && exp_out.accept != last_measured) begin
       last_measured = exp_out.accept;
@@ -2003,12 +2054,12 @@
                      random_start(rand_range(0, SETS - 1)));
     end
 
-    // Each rule disabled, then all
-    for (int mask = 1; mask < 8; mask++) begin
+    // Every combination of the rules and move elimination disabled
+    for (int mask = 1; mask < 16; mask++) begin
       csr_write(12'h008, 32'(mask));
       next_cycle(8);
       fill_and_probe({cmp_reg(1, 2), bcond(4'd1, 32'd16), adrp(3, 32'd5), addi(3, 3, 32'd9),
-                      movz(4, 32'd77, 2'd0), movk(4, 32'd5, 2'd1), branch(32'd2)},
+                      movz(4, 32'd77, 2'd0), movk(4, 32'd5, 2'd1), mov(5, 3), branch(32'd2)},
                      random_start(rand_range(0, SETS - 1)));
     end
     csr_write(12'h008, 32'hffff_fff8);
@@ -2160,7 +2211,7 @@
     // Random blocks, rules sometimes disabled
     for (int k = 0; k < 150; k++) begin
       if (k % 50 == 25) begin
-        csr_write(12'h008, 32'(rand_range(0, 7)));
+        csr_write(12'h008, 32'(rand_range(0, 15)));
         next_cycle(8);
       end
       random_block(insns, rand_range(1, 16), 50, 30, 4);
@@ -2881,7 +2932,7 @@
     end
     for (int k = 0; k < 12; k++) begin
       axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
-      axi_write(12'h008, 32'(rand_range(0, 7)), 4'hf, rand_range(0, 2), ok);
+      axi_write(12'h008, 32'(rand_range(0, 15)), 4'hf, rand_range(0, 2), ok);
       csr_check(12'h008);
       csr_check(12'h028);
     end
@@ -2891,14 +2942,14 @@
     // Back to back at the tightest timing, writes then reads, then both at once
     axi_tight_writes({12'h028, 12'h008, 12'h010, 12'h014, 12'h018, 12'h008, 12'h020, 12'h028,
                       12'h01C, 12'h024},
-                     {rand32(), 32'(rand_range(0, 7)), rand32(), rand32(), rand32(),
-                      32'(rand_range(0, 7)), rand32(), rand32(), rand32(), rand32()});
+                     {rand32(), 32'(rand_range(0, 15)), rand32(), rand32(), rand32(),
+                      32'(rand_range(0, 15)), rand32(), rand32(), rand32(), rand32()});
     axi_tight_reads({12'h010, 12'h014, 12'h018, 12'h01C, 12'h008, 12'h020, 12'h024, 12'h028,
                      12'h000, 12'h010, 12'h00C, 12'h028});
     fork
       axi_tight_writes({12'h028, 12'h008, 12'h020, 12'h028, 12'h008, 12'h020},
-                       {rand32(), 32'(rand_range(0, 7)), rand32(), rand32(), 32'(rand_range(0, 7)),
-                        rand32()});
+                       {rand32(), 32'(rand_range(0, 15)), rand32(), rand32(),
+                        32'(rand_range(0, 15)), rand32()});
       axi_tight_reads({12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h010, 12'h014});
     join
     axi_tight_reads({12'h028, 12'h008, 12'h020});
@@ -2916,7 +2967,7 @@
       fork
         case (k % 4)
           0: axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
-          1: axi_write(12'h008, 32'(rand_range(0, 7)), 4'hf, rand_range(0, 2), ok);
+          1: axi_write(12'h008, 32'(rand_range(0, 15)), 4'hf, rand_range(0, 2), ok);
           2: axi_write(12'h018, rand32(), 4'hf, rand_range(0, 2), ok);
           default: axi_write(12'h024, rand32(), 4'hf, rand_range(0, 2), ok);
         endcase
@@ -3069,7 +3120,7 @@
     // AXI reset alone: the core keeps running, configuration returns to reset
     for (int round = 0; round < 4; round++) begin
       for (int k = 0; k < 6; k++) place_block(fixed_start(k), 2);
-      axi_write(12'h008, 32'h7, 4'hf, 0, ok);
+      axi_write(12'h008, 32'hf, 4'hf, 0, ok);
       next_cycle(4);
       fork
         begin
@@ -3123,7 +3174,7 @@
 
     // Both at the minimum length, mid-traffic
     for (int round = 0; round < 4; round++) begin
-      axi_write(12'h008, 32'(round), 4'hf, 0, ok);
+      axi_write(12'h008, 32'(round * 5), 4'hf, 0, ok);
       for (int k = 0; k < 50; k++) begin
         traffic_step();
         next_cycle();
@@ -3383,7 +3434,7 @@
       pair_stream(40, 16 * round, sent);
       for (int k = 0; k < 8; k++) begin
         next_cycle(rand_range(1, 12));
-        csr_write(12'h008, 32'(rand_range(0, 7)));
+        csr_write(12'h008, 32'(rand_range(0, 15)));
       end
       wait_quiet(2);
       foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
@@ -3400,6 +3451,397 @@
   endtask
 
   // ==========================================================================
+  // move_elim: FUSE_DIS bit 3 against groups, pairs, resets and a flush
+  // ==========================================================================
+
+  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value,
+                             input string what);
+    logic [31:0] data;
+    bit ok;
+    axi_read(addr, data, ok);
+    if (!ok || data !== value)
+      fail($sformatf("%s reads %h, expected %h", what, data, value));
+  endtask
+
+  // One lookup on a quiet pipeline, and the elim bit and pair map it delivers
+  task automatic expect_marks(input logic [PC_W-1:0] start, input int exit_offset,
+                              input logic [7:0] marks, input logic [7:0] pairs,
+                              input string what);
+    op_t op;
+    captured_ops.delete();
+    captured_pairs.delete();
+    capture_on = 1'b1;
+    probe(start, exit_offset);
+    wait_quiet(2);
+    capture_on = 1'b0;
+    if (captured_ops.size() != 1) begin
+      fail($sformatf("move_elim: %s gave %0d op groups, expected one", what, captured_ops.size()));
+      return;
+    end
+    if (captured_pairs[0] !== pairs)
+      fail($sformatf("move_elim: %s has pairs %b, expected %b", what, captured_pairs[0], pairs));
+    for (int k = 0; k < SLOTS; k++) begin
+      op = captured_ops[0][OP_W*k +: OP_W];
+      if (op.elim !== marks[k])
+        fail($sformatf("move_elim: %s, op %0d has elim %b, expected %b", what, k, op.elim,
+                       marks[k]));
+    end
+  endtask
+
+  // Moves that qualify in slots 0, 3 and 5
+  function automatic void move_block(output insn_t insns[$]);
+    insns = {mov(1, 2), mov(31, 2), mov(3, 31), mov(4, 5), alu(6, 4, 1), mov(7, 6), branch(32'd7)};
+  endfunction
+
+  task automatic place_moves(input logic [PC_W-1:0] start, input int max_group = 8);
+    insn_t insns[$];
+    move_block(insns);
+    push_block(insns, start, max_group);
+    wait_quiet(2);
+  endtask
+
+  // Blocks of moves and other singles in groups of one to three, one set each
+  task automatic move_stream(input int blocks, input int first_set, inout probe_t sent[$]);
+    insn_t insns[$];
+    probe_t entry;
+    for (int b = 0; b < blocks; b++) begin
+      insns.delete();
+      repeat (rand_range(2, 7)) insns.push_back(chance(50) ? mov(pick_reg(), pick_reg()) :
+                                                             random_single());
+      insns.push_back(branch(32'(b)));
+      entry.start = random_start((first_set + b) % SETS);
+      entry.exit_offset = 4'(insns.size() - 1);
+      push_block(insns, entry.start, 3);
+      sent.push_back(entry);
+    end
+  endtask
+
+  // First group before the write is taken, second group after its response
+  task automatic straddle(input logic [PC_W-1:0] start, input insn_t first[$],
+                          input insn_t second[$], input logic [31:0] value,
+                          input logic [7:0] marks, input logic [7:0] pairs, input string what);
+    push_group(first, start, 1'b1, 1'b0);
+    while (traffic.fill_queue.size() > 0) next_cycle();
+    next_cycle(4);
+    csr_write(12'h008, value);
+    push_group(second, start + PC_W'(first.size()), 1'b0, 1'b1);
+    wait_quiet(2);
+    expect_marks(start, first.size() + second.size() - 1, marks, pairs, what);
+  endtask
+
+  // Two writes in a row. With behind set the second is offered as soon as the
+  // first is taken and the first response is taken late, so that the second
+  // can be taken while it waits. With hold_starts no block starts at the fill
+  // port from the taking of the second write to its response.
+  task automatic axi_write_pair(input logic [11:0] first_addr, input logic [31:0] first_data,
+                                input logic [11:0] second_addr, input logic [31:0] second_data,
+                                input bit behind, input bit hold_starts);
+    bit aw_done;
+    bit w_done;
+    bit second_offered;
+    bit second_taken;
+    int answers;
+    int waited;
+    wait (write_request == 0);
+    agent_edge();
+    #(drive_delay);
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr  = first_addr;
+    s_axi_wvalid  = 1'b1;
+    s_axi_wdata   = first_data;
+    s_axi_wstrb   = 4'hf;
+    aw_done = 1'b0;
+    w_done = 1'b0;
+    waited = 0;
+    while (!(aw_done && w_done) && waited < 20) begin
+      agent_edge();
+      waited++;
+      if (s_axi_awvalid && smp_awready) aw_done = 1'b1;
+      if (s_axi_wvalid && smp_wready) w_done = 1'b1;
+      if (aw_done && w_done) csr_model_taken(first_addr, first_data, 4'hf);
+      #(drive_delay);
+      if (aw_done) s_axi_awvalid = 1'b0;
+      if (w_done) s_axi_wvalid = 1'b0;
+    end
+    if (!(aw_done && w_done)) begin
+      fail($sformatf("AXI write to %h not accepted", first_addr));
+      s_axi_awvalid = 1'b0;
+      s_axi_wvalid  = 1'b0;
+      return;
+    end
+    axi_write_open = 1'b1;
+
+    // Second write, and both responses
+    aw_done = 1'b0;
+    w_done = 1'b0;
+    second_offered = 1'b0;
+    second_taken = 1'b0;
+    answers = 0;
+    waited = 0;
+    if (!behind) s_axi_bready = 1'b1;
+    while (answers < 2 && waited < 80) begin
+      if (!second_offered && (behind || answers == 1)) begin
+        second_offered = 1'b1;
+        s_axi_awvalid = 1'b1;
+        s_axi_awaddr  = second_addr;
+        s_axi_wvalid  = 1'b1;
+        s_axi_wdata   = second_data;
+        s_axi_wstrb   = 4'hf;
+      end
+      if (behind && waited == 4) s_axi_bready = 1'b1;
+      agent_edge();
+      waited++;
+      if (smp_bvalid && s_axi_bready) begin
+        answers++;
+        if (answers == 1) begin
+          csr_model_write(first_addr, first_data, 4'hf);
+        end else begin
+          csr_model_write(second_addr, second_data, 4'hf);
+          block_starts_held = 1'b0;
+        end
+      end
+      if (second_offered && s_axi_awvalid && smp_awready) aw_done = 1'b1;
+      if (second_offered && s_axi_wvalid && smp_wready) w_done = 1'b1;
+      if (aw_done && w_done && !second_taken) begin
+        second_taken = 1'b1;
+        csr_model_taken(second_addr, second_data, 4'hf);
+        if (hold_starts) block_starts_held = 1'b1;
+      end
+      #(drive_delay);
+      if (aw_done) s_axi_awvalid = 1'b0;
+      if (w_done) s_axi_wvalid = 1'b0;
+    end
+    if (answers < 2) fail($sformatf("AXI writes to %h and %h got %0d responses", first_addr,
+                                    second_addr, answers));
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    s_axi_bready  = 1'b0;
+    axi_write_open = 1'b0;
+    block_starts_held = 1'b0;
+    write_end_time = $realtime;
+  endtask
+
+  task automatic run_move_elim();
+    insn_t insns[$];
+    insn_t first[$];
+    insn_t second[$];
+    logic [PC_W-1:0] starts[$];
+    probe_t sent[$];
+    logic [31:0] data;
+    int kept;
+    int cleared;
+    int either;
+    int banned;
+    int hits;
+    bit ok;
+    rn_mode = RN_READY;
+
+    // Reset value, read-back and strobes
+    read_expect(12'h008, 32'h0, "FUSE_DIS after reset");
+    axi_write(12'h008, 32'h8, 4'hf, 0, ok);
+    read_expect(12'h008, 32'h8, "FUSE_DIS after a write of 0x8");
+    axi_write(12'h008, 32'hffff_ffff, 4'hf, 1, ok);
+    read_expect(12'h008, 32'hf, "FUSE_DIS after a write of all ones");
+    axi_write(12'h008, 32'h0, 4'h0, 2, ok);
+    read_expect(12'h008, 32'hf, "FUSE_DIS after a write with every strobe low");
+    axi_write(12'h008, 32'hffff_fff7, 4'hf, 0, ok);
+    read_expect(12'h008, 32'h7, "FUSE_DIS after bit 3 alone was cleared");
+    axi_write(12'h008, 32'hffff_ff08, 4'b1110, 1, ok);
+    read_expect(12'h008, 32'h7, "FUSE_DIS after a write with the strobe of byte 0 low");
+    axi_write(12'h008, 32'h0000_0008, 4'b0001, 2, ok);
+    read_expect(12'h008, 32'h8, "FUSE_DIS after a write of byte 0 alone");
+    axi_write(12'h008, 32'h0, 4'hf, 0, ok);
+    csr_check(12'h008);
+
+    // Marks, then none for new lines while cached lines keep theirs
+    starts = {fixed_start(30), fixed_start(31), fixed_start(32)};
+    place_moves(starts[0]);
+    expect_marks(starts[0], 6, 8'b0010_1001, 8'h00, "a line filled with bit 3 clear");
+    csr_write(12'h008, 32'h8);
+    place_moves(starts[1], 3);
+    expect_marks(starts[1], 6, 8'h00, 8'h00, "a line filled with bit 3 set");
+    expect_marks(starts[0], 6, 8'b0010_1001, 8'h00, "a line cached before bit 3 was set");
+
+    // Fusion and hints go on with bit 3 set
+    insns = {cmp_reg(1, 2), bcond(4'd1, 32'd16), mov(3, 1), adrp(4, 32'd5), addi(4, 4, 32'd9),
+             movz(5, 32'd77, 2'd0), movk(5, 32'd5, 2'd1), mov(6, 4), alu(7, 6, 3), branch(32'd2)};
+    push_block(insns, fixed_start(33), 4);
+    wait_quiet(2);
+    expect_marks(fixed_start(33), 9, 8'h00, 8'b0000_1101, "a fused line filled with bit 3 set");
+
+    // Marks come back for new lines, and for cached ones after a flush
+    csr_write(12'h008, 32'h0);
+    place_moves(starts[2], 2);
+    expect_marks(starts[2], 6, 8'b0010_1001, 8'h00, "a line filled after bit 3 was cleared");
+    expect_marks(starts[1], 6, 8'h00, 8'h00, "a line cached while bit 3 was set");
+    csr_write(12'h004, 32'h3);
+    place_moves(starts[1]);
+    expect_marks(starts[1], 6, 8'b0010_1001, 8'h00, "a line filled again after a flush");
+    push_block(insns, fixed_start(33), 3);
+    wait_quiet(2);
+    expect_marks(fixed_start(33), 9, 8'b0001_0010, 8'b0000_1101, "a fused line after a flush");
+
+    // A block across the write, with the held last instruction and a
+    // straddling pair formed with the later group
+    first = {mov(1, 2), mov(3, 4)};
+    second = {mov(5, 6), branch(32'd3)};
+    straddle(fixed_start(34), first, second, 32'h8, 8'b0000_0001, 8'h00,
+             "a block across bit 3 rising");
+    straddle(fixed_start(35), first, second, 32'h0, 8'b0000_0110, 8'h00,
+             "a block across bit 3 falling");
+    first = {mov(1, 2)};
+    second = {mov(3, 4), branch(32'd2)};
+    straddle(fixed_start(36), first, second, 32'h8, 8'b0000_0000, 8'h00,
+             "a held move across bit 3 rising");
+    straddle(fixed_start(37), first, second, 32'h0, 8'b0000_0011, 8'h00,
+             "a held move across bit 3 falling");
+    first = {mov(1, 2), cmp_reg(1, 2)};
+    second = {bcond(4'd1, 32'd16), mov(3, 4), branch(32'd4)};
+    straddle(fixed_start(38), first, second, 32'h8, 8'b0000_0001, 8'b0000_0010,
+             "a straddling pair across bit 3 rising");
+    straddle(fixed_start(39), first, second, 32'h0, 8'b0000_0100, 8'b0000_0010,
+             "a straddling pair across bit 3 falling");
+    straddle(fixed_start(40), first, second, 32'h9, 8'b0000_0001, 8'b0000_0000,
+             "a straddling pair across bits 3 and 0 rising");
+    straddle(fixed_start(41), first, second, 32'h0, 8'b0000_0100, 8'b0000_0010,
+             "a straddling pair across bits 3 and 0 falling");
+
+    // A pair that ends its group is formed with that group alone
+    first = {mov(1, 2), alu(2, 3, 4), alu(3, 4, 5), mov(5, 6), cmp_reg(1, 2), bcond(4'd2, 32'd8)};
+    second = {mov(3, 4), branch(32'd5)};
+    straddle(fixed_start(58), first, second, 32'h9, 8'b0000_1001, 8'b0001_0000,
+             "a pair at the group's end across bits 3 and 0 rising");
+    straddle(fixed_start(59), first, second, 32'h0, 8'b0100_0000, 8'b0000_0000,
+             "a pair at the group's end across bits 3 and 0 falling");
+
+    // Groups in every position against the taking and the response of writes
+    // of bit 3. Those in between may see either value.
+    kept = marks_kept_seen;
+    cleared = marks_cleared_seen;
+    either = marks_either_seen;
+    for (int round = 0; round < 3; round++) begin
+      sent.delete();
+      move_stream(60, 40 * round, sent);
+      for (int k = 0; k < 6; k++) begin
+        next_cycle(rand_range(1, 12));
+        csr_write(12'h008, k % 2 == 0 ? 32'h8 : 32'h0);
+      end
+      wait_quiet(2);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      wait_quiet(2);
+    end
+    if (marks_kept_seen == kept || marks_cleared_seen == cleared || marks_either_seen == either)
+      fail($sformatf("move_elim: the stream met %0d kept, %0d cleared and %0d open marks",
+                     marks_kept_seen - kept, marks_cleared_seen - cleared,
+                     marks_either_seen - either));
+
+    // Core reset alone: bit 3 is kept
+    csr_write(12'h008, 32'h8);
+    sent.delete();
+    move_stream(30, 70, sent);
+    next_cycle(rand_range(10, 30));
+    core_reset(8);
+    read_expect(12'h008, 32'h8, "FUSE_DIS after a core reset");
+    wait_quiet(2);
+    place_moves(fixed_start(42));
+    expect_marks(fixed_start(42), 6, 8'h00, 8'h00, "a line filled after a core reset");
+    foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+    wait_quiet(2);
+
+    // AXI reset alone: bit 3 returns to 0 while fills go on
+    place_moves(fixed_start(43));
+    sent.delete();
+    move_stream(50, 90, sent);
+    next_cycle(rand_range(10, 30));
+    axi_reset(8);
+    wait_axi_up();
+    read_expect(12'h008, 32'h0, "FUSE_DIS after an AXI reset");
+    wait_quiet(2);
+    place_moves(fixed_start(44));
+    expect_marks(fixed_start(44), 6, 8'b0010_1001, 8'h00, "a line filled after an AXI reset");
+    expect_marks(fixed_start(43), 6, 8'h00, 8'h00, "a line cached before an AXI reset");
+    foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+    wait_quiet(2);
+
+    // A flush right behind the bit, offered while the bit's response waits
+    // and after it, with no block starting during the flush. No line hit after
+    // the flush response carries a mark.
+    for (int round = 0; round < 2; round++) begin
+      starts.delete();
+      for (int k = 0; k < 4; k++) begin
+        starts.push_back(fixed_start(45 + 4 * round + k));
+        place_moves(starts[k], rand_range(1, 8));
+      end
+      expect_marks(starts[0], 6, 8'b0010_1001, 8'h00, "a line cached before bit 3 and a flush");
+      sent.delete();
+      move_stream(40, 20 + 50 * round, sent);
+      next_cycle(rand_range(4, 20));
+      axi_write_pair(12'h008, 32'h8, 12'h004, 32'h3, round == 0, 1'b1);
+      wait_quiet(2);
+      banned = marks_banned_groups;
+      marks_banned = 1'b1;
+      foreach (starts[k]) probe(starts[k], 6);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      wait_quiet(2);
+      move_stream(10, 110, sent);
+      wait_quiet(2);
+      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+      wait_quiet(2);
+      marks_banned = 1'b0;
+      if (marks_banned_groups == banned) fail("move_elim: no line hit after the flush");
+      csr_write(12'h008, 32'h0);
+    end
+
+    // The same with block starts not held. A block that starts between the
+    // taking of the flush and its response may or may not be cached, which the
+    // scoreboard cannot follow, so it is off and only the marks are judged.
+    starts.delete();
+    for (int k = 0; k < 4; k++) begin
+      starts.push_back(fixed_start(53 + k));
+      place_moves(starts[k], rand_range(1, 8));
+    end
+    sent.delete();
+    move_stream(40, 30, sent);
+    next_cycle(rand_range(4, 20));
+    model_on = 1'b0;
+    axi_write_pair(12'h008, 32'h8, 12'h004, 32'h3, 1'b1, 1'b0);
+    wait_quiet(2);
+    banned = marks_banned_groups;
+    marks_banned = 1'b1;
+    sampling = 1'b1;
+    sampled_hits.delete();
+    foreach (starts[k]) probe(starts[k], 6);
+    wait_quiet(2);
+    hits = 0;
+    foreach (sampled_hits[k]) hits += int'(sampled_hits[k]);
+    if (hits != 0) fail($sformatf("move_elim: %0d lines cached before a flush hit after it", hits));
+    foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
+    wait_quiet(2);
+    sampling = 1'b0;
+    marks_banned = 1'b0;
+    if (marks_banned_groups == banned) fail("move_elim: no line hit after the flush");
+
+    // Back in step: a flush on a quiet pipeline, and the counters the design kept
+    csr_write(12'h004, 32'h3);
+    axi_read(12'h020, data, ok);
+    count_lines[31:0] = data;
+    axi_read(12'h024, data, ok);
+    count_lines[63:32] = data;
+    snap_lines = data;
+    axi_read(12'h018, data, ok);
+    count_hits[31:0] = data;
+    axi_read(12'h01C, data, ok);
+    count_hits[63:32] = data;
+    snap_hits = data;
+    model_on = 1'b1;
+    csr_write(12'h008, 32'h0);
+    place_moves(starts[0]);
+    expect_marks(starts[0], 6, 8'b0010_1001, 8'h00, "a line filled after bit 3 was cleared");
+    $display("move_elim: %0d marks kept, %0d cleared and %0d left open, %0d groups after a flush",
+             marks_kept_seen, marks_cleared_seen, marks_either_seen, marks_banned_groups);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3417,6 +3859,7 @@
       "reset_crossing": run_reset_crossing();
       "enable_hold":    run_enable_hold();
       "fuse_window":    run_fuse_window();
+      "move_elim":      run_move_elim();
       default:          fail($sformatf("unknown test %s", name));
     endcase
     rn_mode = RN_READY;
@@ -3470,6 +3913,13 @@
     lines_read_open = 0;
     hits_read_open  = 0;
     hits_narrowed   = 0;
+    marks_kept_seen = 0;
+    marks_cleared_seen = 0;
+    marks_either_seen = 0;
+    marks_banned    = 1'b0;
+    marks_banned_groups = 0;
+    capture_on      = 1'b0;
+    block_starts_held = 1'b0;
     last_reading    = 0;
     cfg_base[FIELD_ENABLE] = 8'h01;
     cfg_base[FIELD_FUSE]   = 8'h00;
