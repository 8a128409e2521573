// ----------------------------------------------------------------------------
// moc_lookup.sv: lookup port, tag compare and valid array
// ----------------------------------------------------------------------------

module moc_lookup
  import moc_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // Lookup port
  input  logic              lk_valid,
  input  logic [PC_W-1:0]   lk_start,
  input  logic [3:0]        lk_exit,
  output logic              lk_ready,
  output logic              lk_resp_valid,
  output logic              lk_hit,

  // Invalidation
  input  logic              split_valid,
  input  logic [IDX_W-1:0]  split_set,
  input  logic [1:0]        split_way,
  input  logic              icinv_valid,
  input  logic [LINE_W-1:0] icinv_line,
  input  logic              flush_req,
  output inv_t              inv,
  output logic              flush_done,

  // Configuration and rename handshake
  input  logic              cfg_enable,
  input  logic              rn_valid,
  input  logic              rn_ready,

  // Line-write register W1
  input  logic              wr_valid,
  input  logic [IDX_W-1:0]  wr_set,
  input  logic [1:0]        wr_way,
  input  logic [SLOT_W-1:0] wr_tag,
  input  logic              wr_cancel,

  // Bank read request
  output logic              rd_valid,
  output logic [IDX_W-1:0]  rd_set,

  // Hit-way register
  output logic              hit_valid,
  output logic [WAYS-1:0]   hit_onehot,
  output logic [1:0]        hit_way,
  output logic [IDX_W-1:0]  hit_set,
  output logic [3:0]        hit_count,
  output logic [SLOTS-1:0]  hit_pair,

  // Events
  output logic              ev_lookup,
  output logic              ev_hit
);

  localparam int START_TAG_W = PC_W - IDX_W;
  localparam int TAG_LSB     = 16;

  // ==========================================================================
  // Hold and lookup ready
  // ==========================================================================

  logic stall;
  logic hold;
  logic stage_enable;

  assign stall = rn_valid && !rn_ready;

  // East copy of the rename hold, equal to the south copy in every cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold     <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      hold     <= stall;
      lk_ready <= !stall;
    end
  end

  assign stage_enable = !hold || !core_rst_n;

  // Stage clock gates
  logic clk_lk0;
  logic clk_lk1;
  logic clk_lk2;
  logic clk_lk3;
  logic clk_w2;

  moc_clock_gate u_gate_lk0 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (clk_lk0)
  );

  moc_clock_gate u_gate_lk1 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (clk_lk1)
  );

  moc_clock_gate u_gate_lk2 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (clk_lk2)
  );

  moc_clock_gate u_gate_lk3 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (clk_lk3)
  );

  moc_clock_gate u_gate_w2 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (clk_w2)
  );

  // ==========================================================================
  // Invalidation port registers
  // ==========================================================================

  logic              split_q;
  logic [IDX_W-1:0]  split_set_q;
  logic              icinv_q;
  logic [LINE_W-1:0] icinv_line_q;
  logic              flush_q;

  // The whole set is cleared on a split, so the way is kept for the record only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        split_way_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      split_q    <= 1'b0;
      icinv_q    <= 1'b0;
      flush_q    <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      split_q    <= split_valid;
      icinv_q    <= icinv_valid;
      flush_q    <= flush_req;
      flush_done <= flush_q;
    end
  end

  always_ff @(posedge clk) begin
    split_set_q  <= split_set;
    split_way_q  <= split_way;
    icinv_line_q <= icinv_line;
  end

  assign inv.split      = split_q;
  assign inv.split_set  = split_set_q;
  assign inv.icinv      = icinv_q;
  assign inv.icinv_line = icinv_line_q;
  assign inv.flush      = flush_q;

  // ==========================================================================
  // LK0: port register
  // ==========================================================================

  logic            lk0_valid;
  logic [PC_W-1:0] lk0_start;
  logic [3:0]      lk0_exit;

  always_ff @(posedge clk_lk0) begin
    if (!core_rst_n) begin
      lk0_valid <= 1'b0;
    end else begin
      lk0_valid <= lk_valid && lk_ready;
    end
  end

  always_ff @(posedge clk_lk0) begin
    lk0_start <= lk_start;
    lk0_exit  <= lk_exit;
  end

  assign rd_valid = lk0_valid;
  assign rd_set   = lk0_start[IDX_W-1:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_lookup <= 1'b0;
    end else begin
      ev_lookup <= lk_valid && lk_ready;
    end
  end

  // ==========================================================================
  // LK1: set registers at the tag SRAMs
  // ==========================================================================

  logic [WAYS-1:0]  lk1_valid;
  logic [IDX_W-1:0] lk1_set [WAYS];
  logic [TAG_W-1:0] lk1_tag;
  logic [3:0]       lk1_exit;

  // One copy of valid and set per tag SRAM
  always_ff @(posedge clk_lk1) begin
    if (!core_rst_n) begin
      lk1_valid <= '0;
    end else begin
      lk1_valid <= {WAYS{lk0_valid}};
    end
  end

  always_ff @(posedge clk_lk1) begin
    for (int way = 0; way < WAYS; way++) begin
      lk1_set[way] <= lk0_start[IDX_W-1:0];
    end
    lk1_tag  <= tag_of(lk0_start);
    lk1_exit <= lk0_exit;
  end

  // ==========================================================================
  // W2: tag write register
  // ==========================================================================

  logic              w2_valid;
  logic [IDX_W-1:0]  w2_set;
  logic [1:0]        w2_way;
  logic [SLOT_W-1:0] w2_tag;
  logic              w2_cancel;
  logic [PC_W-1:0]   w1_start;
  logic [PC_W-1:0]   w2_start;

  always_ff @(posedge clk_w2) begin
    if (!core_rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk_w2) begin
    w2_set <= wr_set;
    w2_way <= wr_way;
    w2_tag <= wr_tag;
  end

  // Block start from the tag field and the set
  assign w1_start = {wr_tag[TAG_LSB +: START_TAG_W], wr_set};
  assign w2_start = {w2_tag[TAG_LSB +: START_TAG_W], w2_set};

  // A line that waits in W2 through a hold, or enters it in the cycle of an
  // invalidation, would otherwise escape the clear, so the cancel is tracked
  // here on the free-running clock.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      w2_cancel <= 1'b0;
    end else if (hold) begin
      w2_cancel <= w2_cancel || inv_cancels_block(inv, w2_start);
    end else begin
      w2_cancel <= wr_cancel || inv_cancels_block(inv, w1_start);
    end
  end

  // ==========================================================================
  // LK2: tag SRAMs
  // ==========================================================================

  logic [WAYS-1:0]   tag_write;
  logic [WAYS-1:0]   tag_enable;
  logic [IDX_W-1:0]  tag_addr [WAYS];
  logic [SLOT_W-1:0] tag_rdata [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_tag_control
    assign tag_write[way]  = w2_valid && w2_way == 2'(way) && !hold;
    assign tag_enable[way] = tag_write[way] || (lk1_valid[way] && !hold);
    assign tag_addr[way]   = tag_write[way] ? w2_set : lk1_set[way];
  end

  moc_sram u_tag0 (
    .clk   (clk),
    .ce    (tag_enable[0]),
    .we    (tag_write[0]),
    .addr  (tag_addr[0]),
    .wdata (w2_tag),
    .rdata (tag_rdata[0])
  );

  moc_sram u_tag1 (
    .clk   (clk),
    .ce    (tag_enable[1]),
    .we    (tag_write[1]),
    .addr  (tag_addr[1]),
    .wdata (w2_tag),
    .rdata (tag_rdata[1])
  );

  moc_sram u_tag2 (
    .clk   (clk),
    .ce    (tag_enable[2]),
    .we    (tag_write[2]),
    .addr  (tag_addr[2]),
    .wdata (w2_tag),
    .rdata (tag_rdata[2])
  );

  moc_sram u_tag3 (
    .clk   (clk),
    .ce    (tag_enable[3]),
    .we    (tag_write[3]),
    .addr  (tag_addr[3]),
    .wdata (w2_tag),
    .rdata (tag_rdata[3])
  );

  logic             lk2_valid;
  logic [IDX_W-1:0] lk2_set;
  logic [TAG_W-1:0] lk2_tag;
  logic [3:0]       lk2_exit;
  logic [WAYS-1:0]  lk2_kill;

  always_ff @(posedge clk_lk2) begin
    if (!core_rst_n) begin
      lk2_valid <= 1'b0;
    end else begin
      lk2_valid <= lk1_valid[0];
    end
  end

  // A write to a way replaces that way's read, whatever the set
  always_ff @(posedge clk_lk2) begin
    lk2_set  <= lk1_set[0];
    lk2_tag  <= lk1_tag;
    lk2_exit <= lk1_exit;
    lk2_kill <= tag_write;
  end

  // ==========================================================================
  // Valid array
  // ==========================================================================

  logic [SETS-1:0] valid_bits [WAYS];
  logic [SETS-1:0] set_cleared;
  logic [SETS-1:0] set_written;

  for (genvar set = 0; set < SETS; set++) begin : g_set_events
    assign set_cleared[set] = inv_clears_set(inv, IDX_W'(set));
    assign set_written[set] = w2_set == IDX_W'(set);
  end

  // A clear and a write at the same edge leave the bit clear
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        if (!core_rst_n || set_cleared[set]) begin
          valid_bits[way][set] <= 1'b0;
        end else if (tag_write[way] && set_written[set]) begin
          valid_bits[way][set] <= !w2_cancel;
        end
      end
    end
  end

  // ==========================================================================
  // LK3: compare and hit-way register
  // ==========================================================================

  tag_word_t        tag_word [WAYS];
  logic [WAYS-1:0]  way_hit;
  logic [WAYS-1:0]  first_hit;
  logic             any_hit;
  logic [1:0]       first_way;
  logic [3:0]       first_count;
  logic [SLOTS-1:0] first_pair;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign tag_word[way] = tag_rdata[way];
    assign way_hit[way]  = lk2_valid
                        && cfg_enable
                        && valid_bits[way][lk2_set]
                        && !lk2_kill[way]
                        && tag_word[way].tag == lk2_tag
                        && tag_word[way].exit_offset == lk2_exit;
  end

  // Lowest way wins
  always_comb begin
    logic found;
    found = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      first_hit[way] = way_hit[way] && !found;
      found          = found || way_hit[way];
    end
  end

  always_comb begin
    first_way   = '0;
    first_count = '0;
    first_pair  = '0;
    for (int way = 0; way < WAYS; way++) begin
      first_way   = first_way   | ({2{first_hit[way]}}     & 2'(way));
      first_count = first_count | ({4{first_hit[way]}}     & tag_word[way].count);
      first_pair  = first_pair  | ({SLOTS{first_hit[way]}} & tag_word[way].pair_map);
    end
  end

  assign any_hit = |way_hit;

  always_ff @(posedge clk_lk3) begin
    if (!core_rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= any_hit;
    end
  end

  always_ff @(posedge clk_lk3) begin
    hit_onehot <= first_hit;
    hit_way    <= first_way;
    hit_set    <= lk2_set;
    hit_count  <= first_count;
    hit_pair   <= first_pair;
  end

  // Response pulse, once per lookup even when the hit-way register is held
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lk_resp_valid <= 1'b0;
      lk_hit        <= 1'b0;
    end else begin
      lk_resp_valid <= lk2_valid && !hold;
      lk_hit        <= any_hit && !hold;
    end
  end

  assign ev_hit = lk_hit;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The checks start once a reset has been seen: a gate-level run starts from
  // a random register state, which they need not hold before the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_ready_follows_hold : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    (lk_ready == !hold) || ($past(core_rst_n) !== 1'b1));

  a_one_hit_way : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $onehot0(hit_onehot));
`endif

endmodule
