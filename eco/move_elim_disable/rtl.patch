Release 1.1: FUSE_DIS bit 3 disables move elimination.
RTL change against the frozen sources, applied by make to a copy.

diff -u a/rtl/kunzite_moc.sv b/rtl/kunzite_moc.sv
--- a/rtl/kunzite_moc.sv
+++ b/rtl/kunzite_moc.sv
@@ -79,7 +79,7 @@
 
   // Configuration and events
   logic                    cfg_enable;
-  logic [2:0]              cfg_fuse_dis;
+  logic [3:0]              cfg_fuse_dis;
   logic                    flush_req;
   logic                    flush_done;
   logic                    ev_lookup;
diff -u a/rtl/moc_csr.sv b/rtl/moc_csr.sv
--- a/rtl/moc_csr.sv
+++ b/rtl/moc_csr.sv
@@ -34,7 +34,7 @@
   input  logic        flush_done,
 
   output logic        cfg_enable,
-  output logic [2:0]  cfg_fuse_dis,
+  output logic [3:0]  cfg_fuse_dis,
   output logic        flush_req
 );
 
@@ -122,7 +122,7 @@
   // ==========================================================================
 
   logic       enable_q;
-  logic [2:0] fuse_dis_q;
+  logic [3:0] fuse_dis_q;
 
   logic flush_busy;
 
@@ -134,7 +134,7 @@
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n_sync) begin
       enable_q    <= 1'b1;
-      fuse_dis_q  <= 3'b000;
+      fuse_dis_q  <= 4'b0000;
       b_valid     <= 1'b0;
       wr_req      <= 1'b0;
       wr_is_flush <= 1'b0;
@@ -142,7 +142,7 @@
       if (write_start && (aw_word == WORD_CTRL) && w_strb[0])
         enable_q <= w_data[0];
       if (write_start && (aw_word == WORD_FUSE_DIS) && w_strb[0])
-        fuse_dis_q <= w_data[2:0];
+        fuse_dis_q <= w_data[3:0];
 
       if (write_start && write_remote) begin
         wr_req      <= 1'b1;
@@ -188,7 +188,7 @@
     case (ar_word)
       WORD_ID:       local_data = ID_VALUE;
       WORD_CTRL:     local_data = {30'b0, wr_is_flush || flush_busy, enable_q};
-      WORD_FUSE_DIS: local_data = {29'b0, fuse_dis_q};
+      WORD_FUSE_DIS: local_data = {28'b0, fuse_dis_q};
       default:       local_data = 32'b0;
     endcase
   end
diff -u a/rtl/moc_fill.sv b/rtl/moc_fill.sv
--- a/rtl/moc_fill.sv
+++ b/rtl/moc_fill.sv
@@ -18,7 +18,7 @@
 
   input  logic                    hold,
   input  logic                    cfg_enable,
-  input  logic [2:0]              cfg_fuse_dis,
+  input  logic [3:0]              cfg_fuse_dis,
   input  inv_t                    inv,
 
   output logic                    fill_ready,
@@ -75,9 +75,10 @@
   // Slot format
   // ==========================================================================
 
-  function automatic body_t single_body(input fields_t insn);
+  function automatic body_t single_body(input fields_t insn, input logic elim_disabled);
     single_body.pair = 1'b0;
-    single_body.elim = (insn.cls == CLS_MOV)
+    single_body.elim = !elim_disabled
+                    && (insn.cls == CLS_MOV)
                     && insn.rd_v
                     && insn.rn_v
                     && !insn.rm_v
@@ -208,7 +209,7 @@
               && (window[i].imm[31:16] == '0)
               && (window[i+1].imm[31:10] == '0);
 
-      rules         = rules & ~cfg_fuse_dis;
+      rules         = rules & ~cfg_fuse_dis[2:0];
       pair_match[i] = window_valid[i] && window_valid[i+1] && (rules != 3'b000);
       if (rules[0]) begin
         pair_kind[i] = KIND_CB;
@@ -269,7 +270,7 @@
   // Fused pairs take the first instruction's class and function
   always_comb begin
     for (int i = 0; i < SLOTS; i++) begin
-      slot_body[i] = single_body(window[i]);
+      slot_body[i] = single_body(window[i], cfg_fuse_dis[3]);
       if (pair_taken[i]) begin
         slot_body[i]      = '0;
         slot_body[i].pair = 1'b1;
@@ -296,7 +297,7 @@
         endcase
       end
     end
-    slot_body[SLOTS] = single_body(window[SLOTS]);
+    slot_body[SLOTS] = single_body(window[SLOTS], cfg_fuse_dis[3]);
   end
 
   always_ff @(posedge clk) begin
