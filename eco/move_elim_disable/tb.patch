diff -u a/tb/kunzite_moc_tb.sv b/tb/kunzite_moc_tb.sv
--- a/tb/kunzite_moc_tb.sv
+++ b/tb/kunzite_moc_tb.sv
@@ -23,6 +23,7 @@
   real    period_ns;
   real    drive_delay;
   string  test_name;
+  string  then_name;
   int     seed;
   int     errors;
   longint cycle;
@@ -218,6 +219,7 @@
   bit     sampled_hits[$];
 
   int fill_idle_pct;
+  bit block_starts_held;
   int lookup_idle_pct;
   int rn_mode;
   int rn_ready_pct;
@@ -237,7 +239,8 @@
     // Fill port: a presented group stays until it is taken
     if (!fill_valid || fill_taken_flag) begin
       fill_taken_flag = 1'b0;
-      if (traffic.fill_queue.size() > 0 && !chance(fill_idle_pct)) begin
+      if (traffic.fill_queue.size() > 0 && !chance(fill_idle_pct) &&
+          !(block_starts_held && traffic.fill_queue[0].start)) begin
         group_t group;
         logic [SLOTS*INSN_W-1:0] noise;
         group = traffic.fill_queue[0];
@@ -320,9 +323,19 @@
     logic [PC_W-1:0]         start;
     logic [63:0]             tag_word;
     logic [SLOTS*SLOT_W-1:0] line;
+    logic [7:0]              elim_either;
     logic [63:0]             due;
   } wline_t;
 
+  // A FUSE_DIS write, or an AXI reset, with the edges that took and answered
+  // it. answered is -1 while the response is still to come.
+  typedef struct {
+    longint     taken;
+    longint     answered;
+    bit         reset;
+    logic [3:0] value;
+  } fuse_change_t;
+
   moc_ref_cache cache;
 
   bit              model_on;
@@ -341,10 +354,12 @@
   bit              resp_hit;
   inv_t            inv_now;
   wline_t          pending[$];
+  moc_tb_block     pending_blocks[$];
   wline_t          w1;
   wline_t          w2;
   int              block_state;
   insn_t           block[$];
+  longint          block_accept[$];
   logic [PC_W-1:0] block_start;
   bit              block_cancelled;
   int              victim;
@@ -353,7 +368,14 @@
   logic [63:0]     count_lines;
   logic [31:0]     count_discards;
   bit              cfg_enable;
-  logic [2:0]      cfg_fuse_dis;
+  logic [3:0]      cfg_fuse_dis;
+
+  // FUSE_DIS as the fill unit may see it
+  fuse_change_t    fuse_changes[$];
+  logic [3:0]      fuse_base;
+  logic [3:0]      fuse_written;
+  logic [3:0]      fuse_taken_posts[$];
+  int              fuse_answer_posts;
 
   // Expected outputs of the coming cycle
   bit              exp_ready_low;
@@ -372,6 +394,14 @@
   int              model_hits_seen;
   int              model_misses_seen;
   int              model_kills_seen;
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
@@ -386,10 +416,12 @@
     resp_hit        = 1'b0;
     inv_now         = '0;
     pending.delete();
+    pending_blocks.delete();
     w1              = '0;
     w2              = '0;
     block_state     = IDLE;
     block.delete();
+    block_accept.delete();
     block_cancelled = 1'b0;
     victim          = 0;
     count_lookups   = '0;
@@ -405,6 +437,111 @@
     return 1'b0;
   endfunction
 
+  // ==========================================================================
+  // FUSE_DIS as the fill unit sees it
+  // ==========================================================================
+
+  // Values that a group accepted in the given cycle may see at pair match:
+  // settled is the last one answered before that cycle, and every write taken
+  // at or before it and not yet answered adds its own value, latest the last.
+  function automatic void fuse_window(input longint accept, output logic [3:0] settled,
+                                      output logic [3:0] latest, output logic [15:0] seen);
+    settled = fuse_base;
+    seen = '0;
+    for (int k = 0; k < fuse_changes.size(); k++) begin
+      if (fuse_changes[k].taken > accept) break;
+      if (fuse_changes[k].answered >= 0 && fuse_changes[k].answered < accept) begin
+        settled = fuse_changes[k].value;
+        seen = '0;
+      end else begin
+        seen[fuse_changes[k].value] = 1'b1;
+      end
+    end
+    latest = settled;
+    for (int k = 0; k < fuse_changes.size(); k++) begin
+      if (fuse_changes[k].taken > accept) break;
+      if (!(fuse_changes[k].answered >= 0 && fuse_changes[k].answered < accept))
+        latest = fuse_changes[k].value;
+    end
+    seen[settled] = 1'b1;
+  endfunction
+
+  function automatic logic [3:0] fuse_settled(input longint accept);
+    logic [3:0]  settled;
+    logic [3:0]  latest;
+    logic [15:0] seen;
+    fuse_window(accept, settled, latest, seen);
+    return settled;
+  endfunction
+
+  // The line of a completed block, formed once with elim as free and once as
+  // strict as the open writes allow, with the old and the new fusion bits.
+  // Returns 0 when the two differ in more than the elim marks.
+  function automatic bit form_block(input moc_tb_block formed, output block_result_e result,
+                                    output line_image_t image);
+    insn_t         insns[];
+    logic [3:0]    loose[];
+    logic [3:0]    strict[];
+    logic [3:0]    settled;
+    logic [3:0]    latest;
+    logic [15:0]   seen;
+    logic [3:0]    value;
+    line_image_t   early;
+    line_image_t   late;
+    block_result_e late_result;
+    bit            known;
+
+    known = 1'b1;
+    insns  = new[formed.insns.size()];
+    loose  = new[formed.insns.size()];
+    strict = new[formed.insns.size()];
+    foreach (insns[k]) begin
+      insns[k] = formed.insns[k];
+      fuse_window(formed.accept[k], settled, latest, seen);
+      loose[k]  = {1'b1, settled[2:0]};
+      strict[k] = {1'b0, latest[2:0]};
+      for (int v = 0; v < 16; v++) begin
+        value = 4'(v);
+        if (!seen[v]) continue;
+        if (!value[3]) loose[k][3] = 1'b0;
+        if (value[3]) strict[k][3] = 1'b1;
+        if (value[2:0] != settled[2:0] && value[2:0] != latest[2:0]) known = 1'b0;
+      end
+    end
+    image = '0;
+    result = build_line(insns, formed.start, loose, early);
+    late_result = build_line(insns, formed.start, strict, late);
+    if (result != late_result) return 1'b0;
+    if (result != BLOCK_WRITTEN) return known;
+    return merge_either(early, late, image) && known;
+  endfunction
+
+  // Writes are taken and answered in order, and an AXI reset closes every
+  // write still open together with its own entry
+  function automatic void fuse_close(input longint edge_cycle, input bit reset);
+    for (int k = 0; k < fuse_changes.size(); k++) begin
+      if (fuse_changes[k].answered < 0 && (reset || !fuse_changes[k].reset)) begin
+        fuse_changes[k].answered = edge_cycle;
+        if (!reset) return;
+      end
+    end
+    if (!reset) fuse_changes.push_back('{taken: edge_cycle, answered: edge_cycle, reset: 1'b0,
+                                         value: cfg_fuse_dis});
+  endfunction
+
+  function automatic void fuse_open(input longint edge_cycle, input logic [3:0] value,
+                                    input bit reset);
+    fuse_changes.push_back('{taken: edge_cycle, answered: -1, reset: reset, value: value});
+  endfunction
+
+  function automatic void fuse_prune();
+    while (fuse_changes.size() > 0 && fuse_changes[0].answered >= 0 &&
+           fuse_changes[0].answered + 5000 < cycle) begin
+      fuse_base = fuse_changes[0].value;
+      void'(fuse_changes.pop_front());
+    end
+  endfunction
+
   // Slots that the instructions so far need at least
   function automatic int prefix_slots();
     int used;
@@ -412,7 +549,8 @@
     used = 0;
     i = 0;
     while (i < block.size()) begin
-      if (i + 1 < block.size() && pair_kind(block[i], block[i + 1], cfg_fuse_dis) != KIND_SINGLE)
+      if (i + 1 < block.size() &&
+          pair_kind(block[i], block[i + 1], 3'(fuse_settled(block_accept[i + 1]))) != KIND_SINGLE)
         i += 2;
       else
         i += 1;
@@ -423,15 +561,16 @@
 
   function automatic void accept_group();
     int first;
-    insn_t insns[];
     line_image_t image;
     block_result_e result;
     wline_t line;
+    moc_tb_block formed;
 
     if (fill_start) begin
       if (block_state == OPEN) count_discards++;
       block_state = OPEN;
       block.delete();
+      block_accept.delete();
       block_start = fill_pc;
       block_cancelled = 1'b0;
     end else if (block_state == IDLE) begin
@@ -443,7 +582,10 @@
     end
 
     first = block.size();
-    for (int k = 0; k < int'(fill_count); k++) block.push_back(fill_insn[INSN_W*k +: INSN_W]);
+    for (int k = 0; k < int'(fill_count); k++) begin
+      block.push_back(fill_insn[INSN_W*k +: INSN_W]);
+      block_accept.push_back(cycle);
+    end
     if (block.size() > MAX_INSNS || any_uncacheable(first) || prefix_slots() > SLOTS) begin
       // Later groups are dropped uncounted up to fill_end or the next fill_start
       count_discards++;
@@ -452,9 +594,13 @@
     end
     if (!fill_end) return;
 
-    insns = new[block.size()];
-    foreach (insns[k]) insns[k] = block[k];
-    result = build_line(insns, block_start, cfg_fuse_dis, image);
+    formed = new();
+    formed.insns  = block;
+    formed.accept = block_accept;
+    formed.start  = block_start;
+    if (!form_block(formed, result, image))
+      fail($sformatf("bench: the pairs of block %h depend on a FUSE_DIS write in flight",
+                     block_start));
     block_state = IDLE;
     if (result != BLOCK_WRITTEN) begin
       count_discards++;
@@ -469,6 +615,22 @@
     line.line      = image.line;
     line.due       = 64'(cycle + fill_latency);
     pending.push_back(line);
+    pending_blocks.push_back(formed);
+  endfunction
+
+  // A line is formed again as it reaches the line-write register, when every
+  // write taken up to its last group is known
+  function automatic void reform_line(inout wline_t line, input moc_tb_block formed);
+    line_image_t   image;
+    block_result_e result;
+    if (!form_block(formed, result, image) || result != BLOCK_WRITTEN) begin
+      fail($sformatf("bench: the line of block %h depends on a FUSE_DIS write in flight",
+                     formed.start));
+      return;
+    end
+    line.tag_word    = image.tag_word;
+    line.line        = image.line;
+    line.elim_either = image.elim_either;
   endfunction
 
   // One clock edge: the state at the end of the current cycle from the inputs
@@ -553,7 +715,8 @@
       if (!hold) begin
         if (w2.valid) begin
           cache.write(int'(w2.set), int'(w2.way), w2.tag_word, w2.line,
-                      w2.cancelled || cancels_block(inv, w2.start), clears_set(inv, w2.set));
+                      w2.cancelled || cancels_block(inv, w2.start), clears_set(inv, w2.set),
+                      w2.elim_either);
         end
         w2 = '0;
         if (w1.valid) begin
@@ -578,6 +741,7 @@
       if (block_state == OPEN && cancels_block(inv, block_start)) block_cancelled = 1'b1;
       if (pending.size() > 0 && pending[0].due == 64'(cycle)) begin
         arriving = pending.pop_front();
+        reform_line(arriving, pending_blocks.pop_front());
         if (!cfg_enable) count_discards++;
         else if (hold && w1.valid) count_discards++;
         else w1 = arriving;
@@ -633,6 +797,11 @@
     end
   endfunction
 
+  function automatic bit marks_move(input op_t op);
+    return op.kind == KIND_SINGLE && op.cls == CLS_MOV && op.rd_v && op.rn_v && !op.rm_v &&
+           op.rd != 5'd31 && op.rn != 5'd31;
+  endfunction
+
   function automatic void check_outputs();
     op_t got;
     op_t want;
@@ -649,6 +818,14 @@
       for (int k = 0; k < SLOTS; k++) begin
         got = rn_ops[OP_W*k +: OP_W];
         want = exp_out.result.ops[OP_W*k +: OP_W];
+        if (exp_out.result.elim_either[k]) begin
+          got.elim  = 1'b0;
+          want.elim = 1'b0;
+          if (rn_ready) marks_either_seen++;
+        end else if (rn_ready && marks_move(want)) begin
+          if (want.elim) marks_kept_seen++;
+          else marks_cleared_seen++;
+        end
         if (got !== want)
           fail($sformatf("op %0d of set %0d way %0d is %h, expected %h", k,
                          exp_out.result.set, exp_out.result.way, got, want));
@@ -715,8 +892,9 @@
         if (value[1] && core_up) model_flush();
       end
       12'h008: begin
-        value = apply_strobe({29'b0, cfg_fuse_dis}, data, strb);
-        cfg_fuse_dis = value[2:0];
+        value = apply_strobe({28'b0, cfg_fuse_dis}, data, strb);
+        cfg_fuse_dis = value[3:0];
+        fuse_answer_posts++;
       end
       12'h010: if (core_up) count_lookups[31:0] = apply_strobe(count_lookups[31:0], data, strb);
       12'h014: if (core_up) count_lookups[63:32] = apply_strobe(count_lookups[63:32], data, strb);
@@ -729,11 +907,21 @@
     endcase
   endfunction
 
+  // A FUSE_DIS write taken now; the edge is stamped at the next falling clock edge
+  function automatic void csr_model_taken(input logic [11:0] addr, input logic [31:0] data,
+                                          input logic [3:0] strb);
+    logic [31:0] value;
+    if (addr != 12'h008) return;
+    value = apply_strobe({28'b0, fuse_written}, data, strb);
+    fuse_written = value[3:0];
+    fuse_taken_posts.push_back(fuse_written);
+  endfunction
+
   function automatic logic [31:0] csr_model_read(input logic [11:0] addr);
     case (addr)
       12'h000: return 32'h4D4F_4301;
       12'h004: return {31'b0, cfg_enable};
-      12'h008: return {29'b0, cfg_fuse_dis};
+      12'h008: return {28'b0, cfg_fuse_dis};
       12'h010: begin
         snap_lookups = count_lookups[63:32];
         return count_lookups[31:0];
@@ -779,7 +967,8 @@
 
   function automatic void axi_model_reset();
     cfg_enable   = 1'b1;
-    cfg_fuse_dis = 3'b000;
+    cfg_fuse_dis = 4'b0000;
+    fuse_written = 4'b0000;
     snap_lookups = '0;
     snap_hits    = '0;
     snap_lines   = '0;
@@ -833,7 +1022,10 @@
       agent_edge();
       if (s_axi_awvalid && smp_awready) aw_done = 1'b1;
       if (s_axi_wvalid && smp_wready) w_done = 1'b1;
-      if (aw_done && w_done) axi_write_open = 1'b1;
+      if (aw_done && w_done) begin
+        axi_write_open = 1'b1;
+        csr_model_taken(addr, data, strb);
+      end
       #(drive_delay);
       if (aw_done) begin
         s_axi_awvalid = 1'b0;
@@ -1084,9 +1276,32 @@
     logic [46:0] axi_outputs;
     bit axi_in_reset;
     bit axi_low;
+    bit axi_sync1_prev;
+    op_t op;
+
+    // FUSE_DIS writes taken or answered at the edge that started this cycle
+    while (fuse_answer_posts > 0) begin
+      fuse_close(cycle - 1, 1'b0);
+      fuse_answer_posts--;
+    end
+    while (fuse_taken_posts.size() > 0) fuse_open(cycle - 1, fuse_taken_posts.pop_front(), 1'b0);
+    fuse_prune();
 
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
@@ -1115,10 +1330,16 @@
     smp_rresp   = s_axi_rresp;
     axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                    s_axi_rvalid, s_axi_rdata, s_axi_rresp, 6'b0};
+    axi_sync1_prev = axi_sync1;
     if (agent_clk) begin
       axi_reset_prev = !axi_sync2;
       axi_sync2 = axi_sync1;
       axi_sync1 = axi_rst_pin_prev;
+
+      // Groups from the first edge that sees the reset low up to the first
+      // edge in reset may see either FUSE_DIS
+      if (axi_sync1_prev && !axi_sync1) fuse_open(cycle - 1, 4'b0000, 1'b1);
+      if (axi_reset_prev) fuse_close(cycle - 1, 1'b1);
     end
     axi_in_reset = !axi_sync2;
     axi_low = axi_in_reset && axi_reset_prev;
@@ -1267,10 +1488,15 @@
 
   function automatic int block_slots(input insn_t insns[$]);
     insn_t copy[];
+    logic [3:0] values[];
     line_image_t image;
     copy = new[insns.size()];
-    foreach (copy[k]) copy[k] = insns[k];
-    if (build_line(copy, '0, cfg_fuse_dis, image) != BLOCK_WRITTEN) return 0;
+    values = new[insns.size()];
+    foreach (copy[k]) begin
+      copy[k] = insns[k];
+      values[k] = cfg_fuse_dis;
+    end
+    if (build_line(copy, '0, values, image) != BLOCK_WRITTEN) return 0;
     return int'(image.count);
   endfunction
 
@@ -1496,12 +1722,12 @@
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
@@ -1653,7 +1879,7 @@
     // Random blocks, rules sometimes disabled
     for (int k = 0; k < 150; k++) begin
       if (k % 50 == 25) begin
-        csr_write(12'h008, 32'(rand_range(0, 7)));
+        csr_write(12'h008, 32'(rand_range(0, 15)));
         next_cycle(8);
       end
       random_block(insns, rand_range(1, 16), 50, 30, 4);
@@ -2168,6 +2394,7 @@
       waited++;
     end while (!(data_first ? smp_awready : smp_wready) && waited < 10);
     axi_write_open = 1'b1;
+    csr_model_taken(first_addr, first_data, 4'hf);
     #(drive_delay);
     s_axi_awvalid = 1'b0;
     s_axi_wvalid  = 1'b0;
@@ -2219,6 +2446,7 @@
         if (w_done) s_axi_wvalid = 1'b0;
       end
       axi_write_open = 1'b1;
+      csr_model_taken(addrs[k], values[k], 4'hf);
       waited = 0;
       do begin
         if (waited > 0) #(drive_delay);
@@ -2372,7 +2600,7 @@
     end
     for (int k = 0; k < 12; k++) begin
       axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
-      axi_write(12'h008, 32'(rand_range(0, 7)), 4'hf, rand_range(0, 2), ok);
+      axi_write(12'h008, 32'(rand_range(0, 15)), 4'hf, rand_range(0, 2), ok);
       csr_check(12'h008);
       csr_check(12'h028);
     end
@@ -2382,14 +2610,14 @@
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
@@ -2407,7 +2635,7 @@
       fork
         case (k % 4)
           0: axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
-          1: axi_write(12'h008, 32'(rand_range(0, 7)), 4'hf, rand_range(0, 2), ok);
+          1: axi_write(12'h008, 32'(rand_range(0, 15)), 4'hf, rand_range(0, 2), ok);
           2: axi_write(12'h018, rand32(), 4'hf, rand_range(0, 2), ok);
           default: axi_write(12'h024, rand32(), 4'hf, rand_range(0, 2), ok);
         endcase
@@ -2560,7 +2788,7 @@
     // AXI reset alone: the core keeps running, configuration returns to reset
     for (int round = 0; round < 4; round++) begin
       for (int k = 0; k < 6; k++) place_block(fixed_start(k), 2);
-      axi_write(12'h008, 32'h7, 4'hf, 0, ok);
+      axi_write(12'h008, 32'hf, 4'hf, 0, ok);
       next_cycle(4);
       fork
         begin
@@ -2614,7 +2842,7 @@
 
     // Both at the minimum length, mid-traffic
     for (int round = 0; round < 4; round++) begin
-      axi_write(12'h008, 32'(round), 4'hf, 0, ok);
+      axi_write(12'h008, 32'(round * 5), 4'hf, 0, ok);
       for (int k = 0; k < 50; k++) begin
         traffic_step();
         next_cycle();
@@ -2753,6 +2981,397 @@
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
+      fail($sformatf("move_elim: %s reads %h, expected %h", what, data, value));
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
 
@@ -2793,6 +3412,15 @@
     model_hits_seen = 0;
     model_misses_seen = 0;
     model_kills_seen = 0;
+    marks_kept_seen = 0;
+    marks_cleared_seen = 0;
+    marks_either_seen = 0;
+    marks_banned    = 1'b0;
+    marks_banned_groups = 0;
+    capture_on      = 1'b0;
+    block_starts_held = 1'b0;
+    fuse_base       = 4'b0000;
+    fuse_answer_posts = 0;
     cache = new();
     model_clear();
     axi_model_reset();
@@ -2852,11 +3480,25 @@
       "reset_alone":    run_reset_alone();
       "reset_together": run_reset_together();
       "reset_crossing": run_reset_crossing();
+      "move_elim":      run_move_elim();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
     rn_mode = RN_READY;
     wait_quiet(8);
     check_counters();
+
+    // A second test after both resets, so that the sign-off list of runs
+    // keeps its length
+    if ($value$plusargs("then=%s", then_name)) begin
+      start_run();
+      case (then_name)
+        "move_elim":    run_move_elim();
+        default:        fail($sformatf("unknown test %s", then_name));
+      endcase
+      rn_mode = RN_READY;
+      wait_quiet(8);
+      check_counters();
+    end
     $display("%0d cycles, %0d hits and %0d misses checked, %0d lookups met a line write",
              cycle, model_hits_seen, model_misses_seen, model_kills_seen);
     finish_run();
diff -u a/tb/moc_tb_pkg.sv b/tb/moc_tb_pkg.sv
--- a/tb/moc_tb_pkg.sv
+++ b/tb/moc_tb_pkg.sv
@@ -264,6 +264,14 @@
     logic [3:0]      exit_offset;
   } probe_t;
 
+  // A completed block with the cycle in which each instruction was taken, so
+  // that its line is formed once every FUSE_DIS write around it is known
+  class moc_tb_block;
+    insn_t           insns[$];
+    longint          accept[$];
+    logic [PC_W-1:0] start;
+  endclass
+
   class moc_tb_traffic;
 
     group_t       fill_queue[$];
