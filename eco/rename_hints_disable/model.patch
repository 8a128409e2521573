Release 1.2: FUSE_DIS bit 4 disables rename hints.
Reference model change on top of release 1.1's patches, applied by make to the same copy.

diff -u a/model/moc_ref_pkg.sv b/model/moc_ref_pkg.sv
--- a/model/moc_ref_pkg.sv
+++ b/model/moc_ref_pkg.sv
@@ -11,7 +11,7 @@
   // --------------------------------------------------------------------------
 
   localparam int MAX_INSNS = 16;
-  localparam int FUSE_W    = 4;
+  localparam int FUSE_W    = 5;
 
   typedef logic [FUSE_W-1:0] fuse_t;
 
@@ -156,10 +156,12 @@
   // that the group of instruction k saw at pair match. The pair (i, i+1) is
   // matched with the group of i+1, and a slot follows the group it is formed
   // with: that of i+1, or its own at the end of the block. Bit 3 clears elim
-  // where a single slot is formed.
+  // where a single slot is formed. Bit 4 of fuse_dis is not used, because the
+  // whole line samples it as it enters W1. That value is given as hints_off.
   function automatic block_result_e build_line(input insn_t insns[], input logic [PC_W-1:0] start,
                                                input fuse_t fuse_dis[],
-                                               output line_image_t image);
+                                               output line_image_t image,
+                                               input bit hints_off = 1'b0);
     slot_t slots[SLOTS];
     int    used;
     int    i;
@@ -205,11 +207,24 @@
     end
 
     for (int j = 0; j < SLOTS; j++) image.line[SLOT_W*j +: SLOT_W] = slots[j];
+    if (hints_off) image = without_hints(image);
     image.count = 4'(used);
     image.tag_word = make_tag_word(start, 4'(count - 1), 4'(used), image.pair_map);
     return BLOCK_WRITTEN;
   endfunction
 
+  // Every hint of the line cleared
+  function automatic line_image_t without_hints(input line_image_t image);
+    slot_t slot;
+    for (int k = 0; k < SLOTS; k++) begin
+      slot = image.line[SLOT_W*k +: SLOT_W];
+      slot.hint_rn = '0;
+      slot.hint_rm = '0;
+      image.line[SLOT_W*k +: SLOT_W] = slot;
+    end
+    return image;
+  endfunction
+
   function automatic logic [63:0] make_tag_word(input logic [PC_W-1:0] start,
                                                 input logic [3:0] exit_offset,
                                                 input logic [3:0] count,
