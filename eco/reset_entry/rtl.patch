diff -ruN a/rtl/moc_fill.sv b/rtl/moc_fill.sv
--- a/rtl/moc_fill.sv
+++ b/rtl/moc_fill.sv
@@ -111,11 +111,12 @@
   fields_t [SLOTS-1:0]     port_insn;
   logic [SLOTS-1:0]        unused_side;
 
-  // Ready rises one cycle after the core reset ends
-  assign fill_ready = port_ready;
+  // Ready rises one cycle after the core reset ends, and is low in every cycle
+  // of the reset, the first included (Interface, section 9.1)
+  assign fill_ready = port_ready && core_rst_n;
 
   // A group of no instructions is taken and ignored, a count over 8 means 8
-  assign accept    = fill_valid && port_ready && (fill_count != 4'd0);
+  assign accept    = fill_valid && fill_ready && (fill_count != 4'd0);
   assign fill_size = (fill_count > 4'(SLOTS)) ? 4'(SLOTS) : fill_count;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/moc_lookup.sv b/rtl/moc_lookup.sv
--- a/rtl/moc_lookup.sv
+++ b/rtl/moc_lookup.sv
@@ -66,6 +66,7 @@
 
   logic stall;
   logic hold;
+  logic ready_q;
   logic stage_enable;
 
   assign stall = rn_valid && !rn_ready;
@@ -73,14 +74,18 @@
   // East copy of the rename hold, equal to the south copy in every cycle
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      hold     <= 1'b0;
-      lk_ready <= 1'b0;
+      hold    <= 1'b0;
+      ready_q <= 1'b0;
     end else begin
-      hold     <= stall;
-      lk_ready <= !stall;
+      hold    <= stall;
+      ready_q <= !stall;
     end
   end
 
+  // Low in every cycle of a core reset, the first included (Interface,
+  // section 9.1)
+  assign lk_ready = ready_q && core_rst_n;
+
   assign stage_enable = !hold || !core_rst_n;
 
   // Stage clock gates
@@ -464,16 +469,21 @@
   end
 
   // Response pulse, once per lookup even when the hit-way register is held
+  logic resp_valid_q;
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      lk_resp_valid <= 1'b0;
-      lk_hit        <= 1'b0;
+      resp_valid_q <= 1'b0;
+      lk_hit       <= 1'b0;
     end else begin
-      lk_resp_valid <= lk2_valid && !hold;
-      lk_hit        <= any_hit && !hold;
+      resp_valid_q <= lk2_valid && !hold;
+      lk_hit       <= any_hit && !hold;
     end
   end
 
+  // Low in every cycle of a core reset, the first included
+  assign lk_resp_valid = resp_valid_q && core_rst_n;
+
   assign ev_hit = lk_hit;
 
   // ==========================================================================
diff -ruN a/rtl/moc_select.sv b/rtl/moc_select.sv
--- a/rtl/moc_select.sv
+++ b/rtl/moc_select.sv
@@ -149,14 +149,20 @@
     .gclk        (clk_output)
   );
 
+  logic output_valid;
+
   always_ff @(posedge clk_output) begin
     if (!core_rst_n) begin
-      rn_valid <= 1'b0;
+      output_valid <= 1'b0;
     end else begin
-      rn_valid <= skid_valid || incoming;
+      output_valid <= skid_valid || incoming;
     end
   end
 
+  // Low in every cycle of a core reset, the first included (Interface,
+  // section 9.1)
+  assign rn_valid = output_valid && core_rst_n;
+
   always_ff @(posedge clk_output) begin
     rn_ops   <= group_ops;
     rn_count <= group_count;
