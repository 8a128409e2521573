Release 1.2: FUSE_DIS bit 4 disables rename hints.
Reference model change on top of release 1.1's patches, applied by make to the same copy.

diff -u a/model/moc_ref_pkg.sv b/model/moc_ref_pkg.sv
--- a/model/moc_ref_pkg.sv
+++ b/model/moc_ref_pkg.sv
@@ -27,6 +27,7 @@
     logic [7:0]              pair_map;
     logic [3:0]              pairs;
     logic [7:0]              elim_either;
+    logic                    hints_either;
   } line_image_t;
 
   // --------------------------------------------------------------------------
@@ -155,9 +156,11 @@
   // A slot follows the group of the instruction after its first one, or its
   // own at the end of the block, which is the later group for a straddling
   // pair and for the held last instruction of a group without fill_end.
+  // hints_off is FUSE_DIS bit 4 as the whole line saw it on entering W1.
   function automatic block_result_e build_line(input insn_t insns[], input logic [PC_W-1:0] start,
                                                input logic [3:0] fuse_dis[],
-                                               output line_image_t image);
+                                               output line_image_t image,
+                                               input bit hints_off = 1'b0);
     slot_t slots[SLOTS];
     int    used;
     int    i;
@@ -196,7 +199,7 @@
 
     // Producer hints inside the line
     for (int j = 0; j < used; j++) begin
-      if (slot_has_sources(slots[j])) begin
+      if (slot_has_sources(slots[j]) && !hints_off) begin
         if (slots[j].rn_v) slots[j].hint_rn = producer_hint(slots, j, slots[j].rn);
         if (slots[j].rm_v) slots[j].hint_rm = producer_hint(slots, j, slots[j].rm);
       end
@@ -208,9 +211,23 @@
     return BLOCK_WRITTEN;
   endfunction
 
+  // The line with every hint cleared
+  function automatic logic [SLOTS*SLOT_W-1:0] strip_hints(input logic [SLOTS*SLOT_W-1:0] line);
+    slot_t slot;
+    for (int k = 0; k < SLOTS; k++) begin
+      slot = line[SLOT_W*k +: SLOT_W];
+      slot.hint_rn = 4'b0000;
+      slot.hint_rm = 4'b0000;
+      line[SLOT_W*k +: SLOT_W] = slot;
+    end
+    return line;
+  endfunction
+
   // One block formed under the earliest and under the latest FUSE_DIS values
   // that a write in flight allows. Only elim may differ between the two, and
-  // the slots where it does are left open. Any other difference means the
+  // the slots where it does are left open. Hints may differ only as a whole
+  // line, where one of the two has none at all. The image then keeps the
+  // hints and leaves the line open to none. Any other difference means the
   // line cannot be predicted.
   function automatic bit merge_either(input line_image_t early, input line_image_t late,
                                       output line_image_t image);
@@ -218,9 +235,24 @@
     slot_t second;
     image = early;
     if (early.tag_word != late.tag_word) return 1'b0;
+
+    // Hints against none
+    if (strip_hints(early.line) == early.line && strip_hints(late.line) != late.line) begin
+      image.line         = late.line;
+      image.hints_either = 1'b1;
+    end else if (strip_hints(late.line) == late.line && strip_hints(early.line) != early.line) begin
+      image.hints_either = 1'b1;
+    end
+
     for (int k = 0; k < SLOTS; k++) begin
       first  = early.line[SLOT_W*k +: SLOT_W];
       second = late.line[SLOT_W*k +: SLOT_W];
+      if (image.hints_either) begin
+        first.hint_rn  = 4'b0000;
+        first.hint_rm  = 4'b0000;
+        second.hint_rn = 4'b0000;
+        second.hint_rm = 4'b0000;
+      end
       if (first.elim != second.elim) begin
         image.elim_either[k] = 1'b1;
         first.elim  = 1'b0;
@@ -336,6 +368,7 @@
     logic [3:0]              count;
     logic [7:0]              pair_map;
     logic [7:0]              elim_either;
+    logic                    hints_either;
     logic [SLOTS*OP_W-1:0]   ops;
   } lookup_result_t;
 
@@ -345,6 +378,7 @@
     logic [63:0]             tag_word [SETS][WAYS];
     logic [SLOTS*SLOT_W-1:0] line     [SETS][WAYS];
     logic [7:0]              either   [SETS][WAYS];
+    bit                      no_hints [SETS][WAYS];
 
     function new();
       reset();
@@ -358,13 +392,16 @@
 
     // A write replaces the stored line and tag. The valid bit ends set only for
     // a write that was not cancelled and not cleared at the same edge. Slots
-    // whose elim a FUSE_DIS write in flight leaves open are kept with the line.
+    // whose elim a FUSE_DIS write in flight leaves open are kept with the line,
+    // and so is a line left open to having no hints.
     function void write(input int set, input int way, input logic [63:0] word,
                         input logic [SLOTS*SLOT_W-1:0] data, input bit cancelled,
-                        input bit cleared, input logic [7:0] elim_either = 8'h00);
+                        input bit cleared, input logic [7:0] elim_either = 8'h00,
+                        input bit hints_either = 1'b0);
       tag_word[set][way] = word;
       line[set][way]     = data;
       either[set][way]   = elim_either;
+      no_hints[set][way] = hints_either;
       valid[set][way]    = !cancelled && !cleared;
     endfunction
 
@@ -397,12 +434,13 @@
       for (int w = 0; w < WAYS; w++) begin
         if (!killed[w] && way_hits(w, start, exit_offset)) begin
           word = tag_word[set][w];
-          result.hit         = 1'b1;
-          result.way         = 2'(w);
-          result.count       = word.count;
-          result.pair_map    = word.pair_map;
-          result.elim_either = either[set][w];
-          result.ops         = unpack_line(line[set][w]);
+          result.hit          = 1'b1;
+          result.way          = 2'(w);
+          result.count        = word.count;
+          result.pair_map     = word.pair_map;
+          result.elim_either  = either[set][w];
+          result.hints_either = no_hints[set][w];
+          result.ops          = unpack_line(line[set][w]);
           return result;
         end
       end
