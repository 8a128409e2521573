Release 1.2: FUSE_DIS bit 4 disables rename hints.
RTL change on top of release 1.1's patches, applied by make to the same copy.

diff -u a/rtl/kunzite_moc.sv b/rtl/kunzite_moc.sv
--- a/rtl/kunzite_moc.sv
+++ b/rtl/kunzite_moc.sv
@@ -79,7 +79,7 @@
 
   // Configuration and events
   logic                    cfg_enable;
-  logic [3:0]              cfg_fuse_dis;
+  logic [4:0]              cfg_fuse_dis;
   logic                    flush_req;
   logic                    flush_done;
   logic                    ev_lookup;
diff -u a/rtl/moc_csr.sv b/rtl/moc_csr.sv
--- a/rtl/moc_csr.sv
+++ b/rtl/moc_csr.sv
@@ -34,7 +34,7 @@
   input  logic        flush_done,
 
   output logic        cfg_enable,
-  output logic [3:0]  cfg_fuse_dis,
+  output logic [4:0]  cfg_fuse_dis,
   output logic        flush_req
 );
 
@@ -122,7 +122,7 @@
   // ==========================================================================
 
   logic       enable_q;
-  logic [3:0] fuse_dis_q;
+  logic [4:0] fuse_dis_q;
 
   logic flush_busy;
 
@@ -134,7 +134,7 @@
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n_sync) begin
       enable_q    <= 1'b1;
-      fuse_dis_q  <= 4'b0000;
+      fuse_dis_q  <= 5'b00000;
       b_valid     <= 1'b0;
       wr_req      <= 1'b0;
       wr_is_flush <= 1'b0;
@@ -142,7 +142,7 @@
       if (write_start && (aw_word == WORD_CTRL) && w_strb[0])
         enable_q <= w_data[0];
       if (write_start && (aw_word == WORD_FUSE_DIS) && w_strb[0])
-        fuse_dis_q <= w_data[3:0];
+        fuse_dis_q <= w_data[4:0];
 
       if (write_start && write_remote) begin
         wr_req      <= 1'b1;
@@ -188,7 +188,7 @@
     case (ar_word)
       WORD_ID:       local_data = ID_VALUE;
       WORD_CTRL:     local_data = {30'b0, wr_is_flush || flush_busy, enable_q};
-      WORD_FUSE_DIS: local_data = {28'b0, fuse_dis_q};
+      WORD_FUSE_DIS: local_data = {27'b0, fuse_dis_q};
       default:       local_data = 32'b0;
     endcase
   end
diff -u a/rtl/moc_fill.sv b/rtl/moc_fill.sv
--- a/rtl/moc_fill.sv
+++ b/rtl/moc_fill.sv
@@ -18,7 +18,7 @@
 
   input  logic                    hold,
   input  logic                    cfg_enable,
-  input  logic [3:0]              cfg_fuse_dis,
+  input  logic [4:0]              cfg_fuse_dis,
   input  inv_t                    inv,
 
   output logic                    fill_ready,
@@ -474,9 +474,11 @@
   logic [SLOTS-1:0][3:0]   hint_rn;
   logic [SLOTS-1:0][3:0]   hint_rm;
 
+  // With hints disabled no slot counts as a writer, so every hint of the line
+  // is 0. Only the copy into the search is gated, and rd_v is stored as it is.
   for (genvar j = 0; j < SLOTS; j++) begin : g_slot_regs
     assign slot_rd[j]   = line_body[j].rd;
-    assign slot_rd_v[j] = line_body[j].rd_v;
+    assign slot_rd_v[j] = line_body[j].rd_v && !cfg_fuse_dis[4];
     assign slot_rn[j]   = line_body[j].rn;
     assign slot_rn_v[j] = line_body[j].rn_v;
     assign slot_rm[j]   = line_body[j].rm;
