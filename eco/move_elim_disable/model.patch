Release 1.1: FUSE_DIS bit 3 disables move elimination.
Reference model change against the frozen sources, applied by make to a copy.

diff -u a/model/moc_ref_pkg.sv b/model/moc_ref_pkg.sv
--- a/model/moc_ref_pkg.sv
+++ b/model/moc_ref_pkg.sv
@@ -26,6 +26,7 @@
     logic [3:0]              count;
     logic [7:0]              pair_map;
     logic [3:0]              pairs;
+    logic [7:0]              elim_either;
   } line_image_t;
 
   // --------------------------------------------------------------------------
@@ -75,7 +76,7 @@
   // Slot assembly
   // --------------------------------------------------------------------------
 
-  function automatic slot_t single_slot(input insn_t a);
+  function automatic slot_t single_slot(input insn_t a, input bit elim_off);
     slot_t slot;
     slot = '0;
     slot.cls  = a.cls;
@@ -89,7 +90,7 @@
     slot.hw   = a.hw;
     slot.imm  = a.imm[25:0];
     slot.elim = a.cls == CLS_MOV && a.rd_v && a.rn_v && !a.rm_v && a.rd != 5'd31 &&
-                a.rn != 5'd31;
+                a.rn != 5'd31 && !elim_off;
     return slot;
   endfunction
 
@@ -149,14 +150,19 @@
   // --------------------------------------------------------------------------
 
   // The pair choice is made over the whole block, so a pair that straddles two
-  // groups comes out exactly as one inside a group.
+  // groups comes out exactly as one inside a group. fuse_dis[k] is the
+  // FUSE_DIS value that the group carrying instruction k saw at pair match.
+  // A slot follows the group of the instruction after its first one, or its
+  // own at the end of the block, which is the later group for a straddling
+  // pair and for the held last instruction of a group without fill_end.
   function automatic block_result_e build_line(input insn_t insns[], input logic [PC_W-1:0] start,
-                                               input logic [2:0] fuse_dis,
+                                               input logic [3:0] fuse_dis[],
                                                output line_image_t image);
     slot_t slots[SLOTS];
     int    used;
     int    i;
     int    count;
+    int    forming;
     logic [1:0] kind;
 
     image = '0;
@@ -172,8 +178,9 @@
     used = 0;
     i = 0;
     while (i < count) begin
+      forming = (i + 1 < count) ? i + 1 : i;
       kind = KIND_SINGLE;
-      if (i + 1 < count) kind = pair_kind(insns[i], insns[i + 1], fuse_dis);
+      if (i + 1 < count) kind = pair_kind(insns[i], insns[i + 1], fuse_dis[forming][2:0]);
       if (used == SLOTS) return BLOCK_TOO_MANY;
       if (kind != KIND_SINGLE) begin
         slots[used] = pair_slot(kind, insns[i], insns[i + 1]);
@@ -181,7 +188,7 @@
         image.pairs++;
         i += 2;
       end else begin
-        slots[used] = single_slot(insns[i]);
+        slots[used] = single_slot(insns[i], fuse_dis[forming][3]);
         i += 1;
       end
       used++;
@@ -201,6 +208,29 @@
     return BLOCK_WRITTEN;
   endfunction
 
+  // One block formed under the earliest and under the latest FUSE_DIS values
+  // that a write in flight allows. Only elim may differ between the two, and
+  // the slots where it does are left open. Any other difference means the
+  // line cannot be predicted.
+  function automatic bit merge_either(input line_image_t early, input line_image_t late,
+                                      output line_image_t image);
+    slot_t first;
+    slot_t second;
+    image = early;
+    if (early.tag_word != late.tag_word) return 1'b0;
+    for (int k = 0; k < SLOTS; k++) begin
+      first  = early.line[SLOT_W*k +: SLOT_W];
+      second = late.line[SLOT_W*k +: SLOT_W];
+      if (first.elim != second.elim) begin
+        image.elim_either[k] = 1'b1;
+        first.elim  = 1'b0;
+        second.elim = 1'b0;
+      end
+      if (first != second) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   function automatic logic [63:0] make_tag_word(input logic [PC_W-1:0] start,
                                                 input logic [3:0] exit_offset,
                                                 input logic [3:0] count,
@@ -305,6 +335,7 @@
     logic [IDX_W-1:0]        set;
     logic [3:0]              count;
     logic [7:0]              pair_map;
+    logic [7:0]              elim_either;
     logic [SLOTS*OP_W-1:0]   ops;
   } lookup_result_t;
 
@@ -313,6 +344,7 @@
     bit                      valid    [SETS][WAYS];
     logic [63:0]             tag_word [SETS][WAYS];
     logic [SLOTS*SLOT_W-1:0] line     [SETS][WAYS];
+    logic [7:0]              either   [SETS][WAYS];
 
     function new();
       reset();
@@ -325,12 +357,14 @@
     endfunction
 
     // A write replaces the stored line and tag. The valid bit ends set only for
-    // a write that was not cancelled and not cleared at the same edge.
+    // a write that was not cancelled and not cleared at the same edge. Slots
+    // whose elim a FUSE_DIS write in flight leaves open are kept with the line.
     function void write(input int set, input int way, input logic [63:0] word,
                         input logic [SLOTS*SLOT_W-1:0] data, input bit cancelled,
-                        input bit cleared);
+                        input bit cleared, input logic [7:0] elim_either = 8'h00);
       tag_word[set][way] = word;
       line[set][way]     = data;
+      either[set][way]   = elim_either;
       valid[set][way]    = !cancelled && !cleared;
     endfunction
 
@@ -363,11 +397,12 @@
       for (int w = 0; w < WAYS; w++) begin
         if (!killed[w] && way_hits(w, start, exit_offset)) begin
           word = tag_word[set][w];
-          result.hit      = 1'b1;
-          result.way      = 2'(w);
-          result.count    = word.count;
-          result.pair_map = word.pair_map;
-          result.ops      = unpack_line(line[set][w]);
+          result.hit         = 1'b1;
+          result.way         = 2'(w);
+          result.count       = word.count;
+          result.pair_map    = word.pair_map;
+          result.elim_either = either[set][w];
+          result.ops         = unpack_line(line[set][w]);
           return result;
         end
       end
