diff -ruN base/rtl/kunzite_moc.sv src/rtl/kunzite_moc.sv
--- a/rtl/kunzite_moc.sv
+++ b/rtl/kunzite_moc.sv
@@ -100,6 +100,7 @@
   // Lookup to banks and select
   logic                    rd_valid;
   logic [IDX_W-1:0]        rd_set;
+  logic [WAYS-1:0]         rd_match;
   logic                    hold;
   logic                    hit_valid;
   logic [WAYS-1:0]         hit_onehot;
@@ -227,6 +228,7 @@
     .wr_cancel     (wr_cancel),
     .rd_valid      (rd_valid),
     .rd_set        (rd_set),
+    .rd_match      (rd_match),
     .hit_valid     (hit_valid),
     .hit_onehot    (hit_onehot),
     .hit_way       (hit_way),
@@ -251,6 +253,7 @@
     .rd_valid (rd_valid),
     .rd_set   (rd_set),
     .rd_hold  (hold),
+    .rd_match (rd_match[0]),
     .wr_valid (bank_write[0]),
     .wr_set   (wr_set),
     .wr_line  (wr_line),
@@ -267,6 +270,7 @@
     .rd_valid (rd_valid),
     .rd_set   (rd_set),
     .rd_hold  (hold),
+    .rd_match (rd_match[1]),
     .wr_valid (bank_write[1]),
     .wr_set   (wr_set),
     .wr_line  (wr_line),
@@ -283,6 +287,7 @@
     .rd_valid (rd_valid),
     .rd_set   (rd_set),
     .rd_hold  (hold),
+    .rd_match (rd_match[2]),
     .wr_valid (bank_write[2]),
     .wr_set   (wr_set),
     .wr_line  (wr_line),
@@ -299,6 +304,7 @@
     .rd_valid (rd_valid),
     .rd_set   (rd_set),
     .rd_hold  (hold),
+    .rd_match (rd_match[3]),
     .wr_valid (bank_write[3]),
     .wr_set   (wr_set),
     .wr_line  (wr_line),
diff -ruN base/rtl/moc_bank.sv src/rtl/moc_bank.sv
--- a/rtl/moc_bank.sv
+++ b/rtl/moc_bank.sv
@@ -11,6 +11,7 @@
   input  logic                    rd_valid,
   input  logic [IDX_W-1:0]        rd_set,
   input  logic                    rd_hold,
+  input  logic                    rd_match,
 
   input  logic                    wr_valid,
   input  logic [IDX_W-1:0]        wr_set,
@@ -29,10 +30,17 @@
   // ==========================================================================
 
   logic stage_enable;
+  logic line_enable;
+  logic data_enable;
   logic in_clk;
+  logic line_clk;
   logic out_clk;
+  logic data_clk;
+  logic lk2_valid;
 
   assign stage_enable = !rd_hold || !rst_n;
+  assign line_enable  = wr_valid && !rd_hold;
+  assign data_enable  = lk2_valid && !rd_hold;
 
   // LK1, W2 and LK2 valid
   moc_clock_gate u_gate_lk1 (
@@ -42,7 +50,15 @@
     .gclk        (in_clk)
   );
 
-  // LK3 output register
+  // W2 line, loaded only with a write to this way
+  moc_clock_gate u_gate_w2 (
+    .clk         (clk),
+    .enable      (line_enable),
+    .test_enable (scan_en),
+    .gclk        (line_clk)
+  );
+
+  // LK3 output valid
   moc_clock_gate u_gate_lk3 (
     .clk         (clk),
     .enable      (stage_enable),
@@ -50,6 +66,14 @@
     .gclk        (out_clk)
   );
 
+  // LK3 ops, loaded only after a read of this way
+  moc_clock_gate u_gate_ops (
+    .clk         (clk),
+    .enable      (data_enable),
+    .test_enable (scan_en),
+    .gclk        (data_clk)
+  );
+
   // ==========================================================================
   // LK1 read and W2 write registers
   // ==========================================================================
@@ -72,6 +96,9 @@
 
   always_ff @(posedge in_clk) begin
     lk1_set <= rd_set;
+  end
+
+  always_ff @(posedge line_clk) begin
     w2_set  <= wr_set;
     w2_line <= wr_line;
   end
@@ -84,90 +111,98 @@
   logic                    sram_we;
   logic [IDX_W-1:0]        sram_addr;
   logic [SLOTS*SLOT_W-1:0] sram_rdata;
-  logic                    lk2_valid;
 
-  // A write takes the cycle, so a read in the same cycle is lost
+  // Only a way whose tag matched is read. A write takes the cycle, so a read
+  // in the same cycle is lost.
   assign sram_we   = w2_valid && !rd_hold;
-  assign sram_ce   = !rd_hold && (lk1_valid || w2_valid);
+  assign sram_ce   = !rd_hold && ((lk1_valid && rd_match) || w2_valid);
   assign sram_addr = w2_valid ? w2_set : lk1_set;
 
   moc_sram u_slot0 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[0*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[0*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[0*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[0*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot1 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[1*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[1*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[1*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[1*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot2 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[2*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[2*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[2*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[2*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot3 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[3*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[3*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[3*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[3*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot4 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[4*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[4*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[4*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[4*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot5 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[5*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[5*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[5*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[5*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot6 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[6*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[6*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[6*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[6*SLOT_W +: SLOT_W])
   );
 
   moc_sram u_slot7 (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (w2_line[7*SLOT_W +: SLOT_W]),
-    .rdata (sram_rdata[7*SLOT_W +: SLOT_W])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (w2_line[7*SLOT_W +: SLOT_W]),
+    .rdata       (sram_rdata[7*SLOT_W +: SLOT_W])
   );
 
   always_ff @(posedge in_clk) begin
     if (!rst_n)
       lk2_valid <= 1'b0;
     else
-      lk2_valid <= lk1_valid && !w2_valid;
+      lk2_valid <= lk1_valid && rd_match && !w2_valid;
   end
 
   // ==========================================================================
@@ -190,7 +225,7 @@
       op_valid <= lk2_valid;
   end
 
-  always_ff @(posedge out_clk) begin
+  always_ff @(posedge data_clk) begin
     op_data <= unpacked;
   end
 
diff -ruN base/rtl/moc_lookup.sv src/rtl/moc_lookup.sv
--- a/rtl/moc_lookup.sv
+++ b/rtl/moc_lookup.sv
@@ -42,6 +42,7 @@
   // Bank read request
   output logic              rd_valid,
   output logic [IDX_W-1:0]  rd_set,
+  output logic [WAYS-1:0]   rd_match,
 
   // Hit-way register
   output logic              hit_valid,
@@ -198,42 +199,97 @@
   end
 
   // ==========================================================================
-  // LK1: set registers at the tag SRAMs
+  // LK1: tag SRAMs
   // ==========================================================================
 
-  logic [WAYS-1:0]  lk1_valid;
-  logic [IDX_W-1:0] lk1_set [WAYS];
+  // The tags are read one cycle ahead of the slots, so that a bank reads its
+  // slots only for a matching tag. A line's tag is written from W1, one cycle
+  // ahead of its slots, so a lookup never pairs a new tag with old slots.
+  logic [WAYS-1:0]   tag_write;
+  logic [WAYS-1:0]   tag_enable;
+  logic [IDX_W-1:0]  tag_addr [WAYS];
+  logic [SLOT_W-1:0] tag_rdata [WAYS];
+
+  for (genvar way = 0; way < WAYS; way++) begin : g_tag_control
+    assign tag_write[way]  = wr_valid && wr_way == 2'(way) && !hold;
+    assign tag_enable[way] = tag_write[way] || (lk0_valid && !hold);
+    assign tag_addr[way]   = tag_write[way] ? wr_set : lk0_start[IDX_W-1:0];
+  end
+
+  moc_sram u_tag0 (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (tag_enable[0]),
+    .we          (tag_write[0]),
+    .addr        (tag_addr[0]),
+    .wdata       (wr_tag),
+    .rdata       (tag_rdata[0])
+  );
+
+  moc_sram u_tag1 (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (tag_enable[1]),
+    .we          (tag_write[1]),
+    .addr        (tag_addr[1]),
+    .wdata       (wr_tag),
+    .rdata       (tag_rdata[1])
+  );
+
+  moc_sram u_tag2 (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (tag_enable[2]),
+    .we          (tag_write[2]),
+    .addr        (tag_addr[2]),
+    .wdata       (wr_tag),
+    .rdata       (tag_rdata[2])
+  );
+
+  moc_sram u_tag3 (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (tag_enable[3]),
+    .we          (tag_write[3]),
+    .addr        (tag_addr[3]),
+    .wdata       (wr_tag),
+    .rdata       (tag_rdata[3])
+  );
+
+  logic             lk1_valid;
+  logic [IDX_W-1:0] lk1_set;
   logic [TAG_W-1:0] lk1_tag;
   logic [3:0]       lk1_exit;
+  logic [WAYS-1:0]  lk1_kill;
 
-  // One copy of valid and set per tag SRAM
   always_ff @(posedge clk_lk1) begin
     if (!core_rst_n) begin
-      lk1_valid <= '0;
+      lk1_valid <= 1'b0;
     end else begin
-      lk1_valid <= {WAYS{lk0_valid}};
+      lk1_valid <= lk0_valid;
     end
   end
 
+  // A write to a way replaces that way's read, whatever the set
   always_ff @(posedge clk_lk1) begin
-    for (int way = 0; way < WAYS; way++) begin
-      lk1_set[way] <= lk0_start[IDX_W-1:0];
-    end
+    lk1_set  <= lk0_start[IDX_W-1:0];
     lk1_tag  <= tag_of(lk0_start);
     lk1_exit <= lk0_exit;
+    lk1_kill <= tag_write;
   end
 
   // ==========================================================================
-  // W2: tag write register
+  // W2: slot write register
   // ==========================================================================
 
-  logic              w2_valid;
-  logic [IDX_W-1:0]  w2_set;
-  logic [1:0]        w2_way;
-  logic [SLOT_W-1:0] w2_tag;
-  logic              w2_cancel;
-  logic [PC_W-1:0]   w1_start;
-  logic [PC_W-1:0]   w2_start;
+  logic                   w2_valid;
+  logic [IDX_W-1:0]       w2_set;
+  logic [1:0]             w2_way;
+  logic [START_TAG_W-1:0] w2_start_tag;
+  logic                   w2_cancel;
+  logic [PC_W-1:0]        w1_start;
+  logic [PC_W-1:0]        w2_start;
+  logic [WAYS-1:0]        slot_write;
 
   always_ff @(posedge clk_w2) begin
     if (!core_rst_n) begin
@@ -244,14 +300,14 @@
   end
 
   always_ff @(posedge clk_w2) begin
-    w2_set <= wr_set;
-    w2_way <= wr_way;
-    w2_tag <= wr_tag;
+    w2_set       <= wr_set;
+    w2_way       <= wr_way;
+    w2_start_tag <= wr_tag[TAG_LSB +: START_TAG_W];
   end
 
   // Block start from the tag field and the set
   assign w1_start = {wr_tag[TAG_LSB +: START_TAG_W], wr_set};
-  assign w2_start = {w2_tag[TAG_LSB +: START_TAG_W], w2_set};
+  assign w2_start = {w2_start_tag, w2_set};
 
   // A line that waits in W2 through a hold, or enters it in the cycle of an
   // invalidation, would otherwise escape the clear, so the cancel is tracked
@@ -266,77 +322,50 @@
     end
   end
 
+  // The banks write the slots in this cycle
+  for (genvar way = 0; way < WAYS; way++) begin : g_slot_write
+    assign slot_write[way] = w2_valid && w2_way == 2'(way) && !hold;
+  end
+
   // ==========================================================================
-  // LK2: tag SRAMs
+  // LK2: tag compare
   // ==========================================================================
 
-  logic [WAYS-1:0]   tag_write;
-  logic [WAYS-1:0]   tag_enable;
-  logic [IDX_W-1:0]  tag_addr [WAYS];
-  logic [SLOT_W-1:0] tag_rdata [WAYS];
+  tag_word_t        tag_word [WAYS];
+  logic [WAYS-1:0]  tag_match;
+  logic             lk2_valid;
+  logic [IDX_W-1:0] lk2_set;
+  logic [WAYS-1:0]  lk2_match;
+  logic [3:0]       lk2_count [WAYS];
+  logic [SLOTS-1:0] lk2_pair [WAYS];
 
-  for (genvar way = 0; way < WAYS; way++) begin : g_tag_control
-    assign tag_write[way]  = w2_valid && w2_way == 2'(way) && !hold;
-    assign tag_enable[way] = tag_write[way] || (lk1_valid[way] && !hold);
-    assign tag_addr[way]   = tag_write[way] ? w2_set : lk1_set[way];
+  // Neither the valid bit nor the enable is known yet, so the match asks a
+  // bank to read whenever the lookup could hit there in LK3
+  for (genvar way = 0; way < WAYS; way++) begin : g_compare
+    assign tag_word[way]  = tag_rdata[way];
+    assign tag_match[way] = lk1_valid
+                         && !lk1_kill[way]
+                         && tag_word[way].tag == lk1_tag
+                         && tag_word[way].exit_offset == lk1_exit;
   end
 
-  moc_sram u_tag0 (
-    .clk   (clk),
-    .ce    (tag_enable[0]),
-    .we    (tag_write[0]),
-    .addr  (tag_addr[0]),
-    .wdata (w2_tag),
-    .rdata (tag_rdata[0])
-  );
-
-  moc_sram u_tag1 (
-    .clk   (clk),
-    .ce    (tag_enable[1]),
-    .we    (tag_write[1]),
-    .addr  (tag_addr[1]),
-    .wdata (w2_tag),
-    .rdata (tag_rdata[1])
-  );
-
-  moc_sram u_tag2 (
-    .clk   (clk),
-    .ce    (tag_enable[2]),
-    .we    (tag_write[2]),
-    .addr  (tag_addr[2]),
-    .wdata (w2_tag),
-    .rdata (tag_rdata[2])
-  );
-
-  moc_sram u_tag3 (
-    .clk   (clk),
-    .ce    (tag_enable[3]),
-    .we    (tag_write[3]),
-    .addr  (tag_addr[3]),
-    .wdata (w2_tag),
-    .rdata (tag_rdata[3])
-  );
-
-  logic             lk2_valid;
-  logic [IDX_W-1:0] lk2_set;
-  logic [TAG_W-1:0] lk2_tag;
-  logic [3:0]       lk2_exit;
-  logic [WAYS-1:0]  lk2_kill;
+  assign rd_match = tag_match;
 
   always_ff @(posedge clk_lk2) begin
     if (!core_rst_n) begin
       lk2_valid <= 1'b0;
     end else begin
-      lk2_valid <= lk1_valid[0];
+      lk2_valid <= lk1_valid;
     end
   end
 
-  // A write to a way replaces that way's read, whatever the set
   always_ff @(posedge clk_lk2) begin
-    lk2_set  <= lk1_set[0];
-    lk2_tag  <= lk1_tag;
-    lk2_exit <= lk1_exit;
-    lk2_kill <= tag_write;
+    lk2_set   <= lk1_set;
+    lk2_match <= tag_match;
+    for (int way = 0; way < WAYS; way++) begin
+      lk2_count[way] <= tag_word[way].count;
+      lk2_pair[way]  <= tag_word[way].pair_map;
+    end
   end
 
   // ==========================================================================
@@ -346,19 +375,31 @@
   logic [SETS-1:0] valid_bits [WAYS];
   logic [SETS-1:0] set_cleared;
   logic [SETS-1:0] set_written;
+  logic            valid_enable;
+  logic            clk_valid;
 
   for (genvar set = 0; set < SETS; set++) begin : g_set_events
     assign set_cleared[set] = inv_clears_set(inv, IDX_W'(set));
     assign set_written[set] = w2_set == IDX_W'(set);
   end
 
+  // The bits change only in reset, with an invalidation or with a write
+  assign valid_enable = !core_rst_n || inv.split || inv.icinv || inv.flush || |slot_write;
+
+  moc_clock_gate u_gate_valid (
+    .clk         (clk),
+    .enable      (valid_enable),
+    .test_enable (scan_en),
+    .gclk        (clk_valid)
+  );
+
   // A clear and a write at the same edge leave the bit clear
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_valid) begin
     for (int way = 0; way < WAYS; way++) begin
       for (int set = 0; set < SETS; set++) begin
         if (!core_rst_n || set_cleared[set]) begin
           valid_bits[way][set] <= 1'b0;
-        end else if (tag_write[way] && set_written[set]) begin
+        end else if (slot_write[way] && set_written[set]) begin
           valid_bits[way][set] <= !w2_cancel;
         end
       end
@@ -366,10 +407,9 @@
   end
 
   // ==========================================================================
-  // LK3: compare and hit-way register
+  // LK3: hit and hit-way register
   // ==========================================================================
 
-  tag_word_t        tag_word [WAYS];
   logic [WAYS-1:0]  way_hit;
   logic [WAYS-1:0]  first_hit;
   logic             any_hit;
@@ -377,14 +417,11 @@
   logic [3:0]       first_count;
   logic [SLOTS-1:0] first_pair;
 
-  for (genvar way = 0; way < WAYS; way++) begin : g_compare
-    assign tag_word[way] = tag_rdata[way];
-    assign way_hit[way]  = lk2_valid
-                        && cfg_enable
-                        && valid_bits[way][lk2_set]
-                        && !lk2_kill[way]
-                        && tag_word[way].tag == lk2_tag
-                        && tag_word[way].exit_offset == lk2_exit;
+  for (genvar way = 0; way < WAYS; way++) begin : g_hit
+    assign way_hit[way] = lk2_valid
+                       && cfg_enable
+                       && valid_bits[way][lk2_set]
+                       && lk2_match[way];
   end
 
   // Lowest way wins
@@ -403,8 +440,8 @@
     first_pair  = '0;
     for (int way = 0; way < WAYS; way++) begin
       first_way   = first_way   | ({2{first_hit[way]}}     & 2'(way));
-      first_count = first_count | ({4{first_hit[way]}}     & tag_word[way].count);
-      first_pair  = first_pair  | ({SLOTS{first_hit[way]}} & tag_word[way].pair_map);
+      first_count = first_count | ({4{first_hit[way]}}     & lk2_count[way]);
+      first_pair  = first_pair  | ({SLOTS{first_hit[way]}} & lk2_pair[way]);
     end
   end
 
diff -ruN base/rtl/moc_select.sv src/rtl/moc_select.sv
--- a/rtl/moc_select.sv
+++ b/rtl/moc_select.sv
@@ -114,15 +114,20 @@
   // Skid register
   // ==========================================================================
 
+  logic skid_enable;
+
+  assign skid_enable = (stall && !hold) || !core_rst_n;
+
   moc_clock_gate u_gate_skid (
     .clk         (clk),
-    .enable      (!hold || !core_rst_n),
+    .enable      (skid_enable),
     .test_enable (scan_en),
     .gclk        (clk_skid)
   );
 
-  // The skid is full only while the hold is high, so loading it in every
-  // cycle without hold never overwrites a waiting group
+  // The skid's group is read only after a stall that it caught, so it loads
+  // only in the first cycle of a stall. It is full only while the hold is
+  // high, so a load never overwrites a waiting group.
   always_ff @(posedge clk_skid) begin
     skid_ops   <= group_ops;
     skid_count <= group_count;
diff -ruN base/rtl/moc_sram.sv src/rtl/moc_sram.sv
--- a/rtl/moc_sram.sv
+++ b/rtl/moc_sram.sv
@@ -4,6 +4,7 @@
 
 module moc_sram (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -11,12 +12,23 @@
   output logic [63:0] rdata
 );
 
+  logic ram_clk;
+
+  // The macro draws its clock energy on every edge, so it is clocked only in
+  // the cycles that read or write it
+  moc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (ram_clk)
+  );
+
   fakeram7_128x64 u_ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce)
   );
 
