Release 1.1: FUSE_DIS bit 3 disables move elimination.
Reference model change against the frozen sources, applied by make to a copy.

diff -u a/model/moc_ref_pkg.sv b/model/moc_ref_pkg.sv
--- a/model/moc_ref_pkg.sv
+++ b/model/moc_ref_pkg.sv
@@ -11,7 +11,7 @@
   // --------------------------------------------------------------------------
 
   localparam int MAX_INSNS = 16;
-  localparam int FUSE_W    = 3;
+  localparam int FUSE_W    = 4;
 
   typedef logic [FUSE_W-1:0] fuse_t;
 
@@ -78,7 +78,7 @@
   // Slot assembly
   // --------------------------------------------------------------------------
 
-  function automatic slot_t single_slot(input insn_t a);
+  function automatic slot_t single_slot(input insn_t a, input bit elim_off);
     slot_t slot;
     slot = '0;
     slot.cls  = a.cls;
@@ -92,7 +92,7 @@
     slot.hw   = a.hw;
     slot.imm  = a.imm[25:0];
     slot.elim = a.cls == CLS_MOV && a.rd_v && a.rn_v && !a.rm_v && a.rd != 5'd31 &&
-                a.rn != 5'd31;
+                a.rn != 5'd31 && !elim_off;
     return slot;
   endfunction
 
@@ -155,7 +155,8 @@
   // groups comes out exactly as one inside a group. fuse_dis[k] is the value
   // that the group of instruction k saw at pair match. The pair (i, i+1) is
   // matched with the group of i+1, and a slot follows the group it is formed
-  // with: that of i+1, or its own at the end of the block.
+  // with: that of i+1, or its own at the end of the block. Bit 3 clears elim
+  // where a single slot is formed.
   function automatic block_result_e build_line(input insn_t insns[], input logic [PC_W-1:0] start,
                                                input fuse_t fuse_dis[],
                                                output line_image_t image);
@@ -189,7 +190,7 @@
         image.pairs++;
         i += 2;
       end else begin
-        slots[used] = single_slot(insns[i]);
+        slots[used] = single_slot(insns[i], fuse_dis[forming][3]);
         i += 1;
       end
       used++;
