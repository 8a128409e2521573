// ----------------------------------------------------------------------------
// moc_fill.sv: fill unit, fusion, compaction and line write
// ----------------------------------------------------------------------------

module moc_fill
  import moc_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    fill_valid,
  input  logic                    fill_start,
  input  logic                    fill_end,
  input  logic [PC_W-1:0]         fill_pc,
  input  logic [3:0]              fill_count,
  input  logic [SLOTS*INSN_W-1:0] fill_insn,

  input  logic                    hold,
  input  logic                    cfg_enable,
  input  logic [2:0]              cfg_fuse_dis,
  input  inv_t                    inv,

  output logic                    fill_ready,

  output logic                    wr_valid,
  output logic [IDX_W-1:0]        wr_set,
  output logic [1:0]              wr_way,
  output logic [63:0]             wr_tag,
  output logic [SLOTS*SLOT_W-1:0] wr_line,
  output logic                    wr_cancel,

  output logic                    ev_fill_line,
  output logic                    ev_fill_discard
);

  localparam int WINDOW    = SLOTS + 1;
  localparam int SIDE_W    = 12;
  localparam int MAX_INSNS = 16;

  // Decoded instruction without its sideband
  typedef struct packed {
    logic [3:0]  cls;
    logic [3:0]  func;
    logic [4:0]  rd;
    logic [4:0]  rn;
    logic [4:0]  rm;
    logic        rd_v;
    logic        rn_v;
    logic        rm_v;
    logic [1:0]  hw;
    logic [31:0] imm;
  } fields_t;

  // Slot before its hints are known
  typedef struct packed {
    logic        pair;
    logic        elim;
    logic [3:0]  cls;
    logic [3:0]  func;
    logic [4:0]  rd;
    logic [4:0]  rn;
    logic [4:0]  rm;
    logic        rd_v;
    logic        rn_v;
    logic        rm_v;
    logic [1:0]  hw;
    logic [25:0] imm;
  } body_t;

  localparam int FIELDS_W = $bits(fields_t);
  localparam int BODY_W   = $bits(body_t);

  // ==========================================================================
  // Slot format
  // ==========================================================================

  function automatic body_t single_body(input fields_t insn);
    single_body.pair = 1'b0;
    single_body.elim = (insn.cls == CLS_MOV)
                    && insn.rd_v
                    && insn.rn_v
                    && !insn.rm_v
                    && (insn.rd != 5'd31)
                    && (insn.rn != 5'd31);
    single_body.cls  = insn.cls;
    single_body.func = insn.func;
    single_body.rd   = insn.rd;
    single_body.rn   = insn.rn;
    single_body.rm   = insn.rm;
    single_body.rd_v = insn.rd_v;
    single_body.rn_v = insn.rn_v;
    single_body.rm_v = insn.rm_v;
    single_body.hw   = insn.hw;
    single_body.imm  = insn.imm[25:0];
  endfunction

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                    port_ready;
  logic                    accept;
  logic [3:0]              fill_size;
  logic                    port_valid;
  logic                    port_start;
  logic                    port_end;
  logic [PC_W-1:0]         port_pc;
  logic [3:0]              port_size;
  fields_t [SLOTS-1:0]     port_insn;
  logic [SLOTS-1:0]        unused_side;

  // Ready rises one cycle after the core reset ends
  assign fill_ready = port_ready;

  // A group of no instructions is taken and ignored, a count over 8 means 8
  assign accept    = fill_valid && port_ready && (fill_count != 4'd0);
  assign fill_size = (fill_count > 4'(SLOTS)) ? 4'(SLOTS) : fill_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_start <= fill_start;
    port_end   <= fill_end;
    port_pc    <= fill_pc;
    port_size  <= fill_size;
    for (int k = 0; k < SLOTS; k++) begin
      port_insn[k] <= fields_t'(fill_insn[k*INSN_W+SIDE_W +: FIELDS_W]);
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_side
    assign unused_side[k] = ^fill_insn[k*INSN_W +: SIDE_W];
  end

  // ==========================================================================
  // Pair match
  // ==========================================================================

  // The last instruction of every group is kept until the next group of the
  // block arrives, as window position 0, so a pair that straddles two groups
  // is matched like any other. Position 0 needs no valid bit of its own,
  // because a group without fill_start after a block end is dropped later.
  fields_t                 held_insn;
  logic [PC_W-1:0]         block_pc;
  logic [PC_W-1:0]         port_block_pc;
  fields_t [WINDOW-1:0]    window;
  logic [WINDOW-1:0]       window_valid;
  logic [SLOTS-1:0]        pair_match;
  logic [SLOTS-1:0][1:0]   pair_kind;
  logic                    port_uncached;

  assign port_block_pc   = port_start ? port_pc : block_pc;
  assign window[0]       = held_insn;
  assign window_valid[0] = !port_start;

  for (genvar k = 0; k < SLOTS; k++) begin : g_window
    assign window[k+1]       = port_insn[k];
    assign window_valid[k+1] = 4'(k) < port_size;
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      held_insn <= port_insn[3'(port_size - 4'd1)];
    end
    if (port_valid && port_start) begin
      block_pc <= port_pc;
    end
  end

  // Match of each adjacent pair, rules {WM, AG, CB}
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] rules;

      rules[0] = (window[i].cls == CLS_CMP)
              && (window[i+1].cls == CLS_BCOND)
              && ((window[i+1].imm[31:13] == '0) || (window[i+1].imm[31:13] == '1))
              && (window[i].rm_v || window[i].imm[31:8] == '0);

      rules[1] = (window[i].cls == CLS_ADRP)
              && (window[i+1].cls == CLS_ADDI)
              && (window[i+1].func == 4'd0)
              && window[i].rd_v
              && window[i+1].rd_v
              && window[i+1].rn_v
              && !window[i+1].rm_v
              && (window[i+1].rn == window[i].rd)
              && (window[i+1].rd == window[i].rd)
              && ((window[i].imm[31:13] == '0) || (window[i].imm[31:13] == '1))
              && (window[i+1].imm[31:12] == '0);

      rules[2] = (window[i].cls == CLS_MOVZ)
              && (window[i+1].cls == CLS_MOVK)
              && window[i].rd_v
              && window[i+1].rd_v
              && (window[i+1].rd == window[i].rd)
              && (window[i].hw == 2'd0)
              && (window[i+1].hw == 2'd1)
              && (window[i].imm[31:16] == '0)
              && (window[i+1].imm[31:10] == '0);

      rules         = rules & ~cfg_fuse_dis;
      pair_match[i] = window_valid[i] && window_valid[i+1] && (rules != 3'b000);
      if (rules[0]) begin
        pair_kind[i] = KIND_CB;
      end else if (rules[1]) begin
        pair_kind[i] = KIND_AG;
      end else begin
        pair_kind[i] = KIND_WM;
      end
    end
  end

  // Immediates that do not fit a slot
  always_comb begin
    port_uncached = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (window_valid[k+1] && (port_insn[k].imm[31:25] != '0) && (port_insn[k].imm[31:25] != '1)) begin
        port_uncached = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pair selection and slot forming
  // ==========================================================================

  // Position 0 of a window was already taken when the previous group ended
  // on the second half of a pair.
  logic                    carry;
  logic [SLOTS-1:0]        pair_taken;
  logic [WINDOW-1:0]       slot_keep;
  body_t [WINDOW-1:0]      slot_body;

  moc_fill_pair_select u_pair_select (
    .match       (pair_match),
    .first_taken (carry),
    .taken       (pair_taken)
  );

  // Every position leaves a slot unless it is the second half of a pair,
  // or the last of a group that does not end the block (held over).
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      logic present;
      logic consumed;
      logic deferred;
      if (i == 0) begin
        present  = window_valid[0];
        consumed = carry;
      end else begin
        present  = 4'(i) <= port_size;
        consumed = pair_taken[i-1];
      end
      deferred     = (4'(i) == port_size) && !port_end;
      slot_keep[i] = present && !consumed && !deferred;
    end
  end

  // Fused pairs take the first instruction's class and function
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_body[i] = single_body(window[i]);
      if (pair_taken[i]) begin
        slot_body[i]      = '0;
        slot_body[i].pair = 1'b1;
        slot_body[i].cls  = window[i].cls;
        slot_body[i].func = window[i].func;
        case (pair_kind[i])
          KIND_CB: begin
            slot_body[i].rn   = window[i].rn;
            slot_body[i].rm   = window[i].rm;
            slot_body[i].rn_v = window[i].rn_v;
            slot_body[i].rm_v = window[i].rm_v;
            slot_body[i].imm  = {window[i+1].func, window[i+1].imm[13:0], window[i].imm[7:0]};
          end
          KIND_AG: begin
            slot_body[i].rd   = window[i].rd;
            slot_body[i].rd_v = 1'b1;
            slot_body[i].imm  = {window[i].imm[13:0], window[i+1].imm[11:0]};
          end
          default: begin
            slot_body[i].rd   = window[i].rd;
            slot_body[i].rd_v = 1'b1;
            slot_body[i].imm  = {window[i+1].imm[9:0], window[i].imm[15:0]};
          end
        endcase
      end
    end
    slot_body[SLOTS] = single_body(window[SLOTS]);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      carry <= 1'b0;
    end else if (port_valid) begin
      carry <= pair_taken[3'(port_size - 4'd1)];
    end
  end

  // ==========================================================================
  // Compaction
  // ==========================================================================

  body_t [SLOTS-1:0]       compact_body;
  logic [3:0]              compact_count;

  moc_fill_compact #(
    .WIDTH   (BODY_W),
    .INPUTS  (WINDOW),
    .OUTPUTS (SLOTS)
  ) u_compact (
    .keep     (slot_keep),
    .data_in  (slot_body),
    .data_out (compact_body),
    .count    (compact_count)
  );

  logic                    choice_valid;
  logic                    choice_start;
  logic                    choice_end;
  logic [PC_W-1:0]         choice_pc;
  logic                    choice_cancel;
  logic [3:0]              choice_size;
  logic                    choice_uncached;
  logic [3:0]              choice_count;
  body_t [SLOTS-1:0]       choice_body;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    choice_start    <= port_start;
    choice_end      <= port_end;
    choice_pc       <= port_block_pc;
    choice_cancel   <= inv_cancels_block(inv, port_block_pc);
    choice_size     <= port_size;
    choice_uncached <= port_uncached;
    choice_count    <= compact_count;
    choice_body     <= compact_body;
  end

  // ==========================================================================
  // Line assembly
  // ==========================================================================

  logic                    build_open;
  logic                    build_dropping;
  logic [PC_W-1:0]         build_pc;
  logic                    build_cancel;
  logic [3:0]              build_count;
  logic [4:0]              build_size;
  body_t [SLOTS-1:0]       build_body;

  logic                    begins;
  logic                    takes;
  logic [3:0]              base_count;
  logic [4:0]              base_size;
  logic [4:0]              total_count;
  logic [4:0]              total_size;
  logic                    too_big;
  logic                    abandon;
  logic                    orphan;
  logic                    block_discard;
  logic                    complete;
  logic                    build_cancel_now;
  logic                    group_cancel;
  body_t [SLOTS-1:0]       merged_body;

  assign begins = choice_valid && choice_start;
  assign takes  = begins || (choice_valid && build_open);

  assign base_count  = begins ? 4'd0 : build_count;
  assign base_size   = begins ? 5'd0 : build_size;
  assign total_count = 5'(base_count) + 5'(choice_count);
  assign total_size  = base_size + 5'(choice_size);
  assign too_big     = (total_count > 5'(SLOTS)) || (total_size > 5'(MAX_INSNS)) || choice_uncached;

  // Discards and completion
  assign abandon       = begins && build_open;
  assign orphan        = choice_valid && !choice_start && !build_open && !build_dropping;
  assign block_discard = takes && too_big;
  assign complete      = takes && !too_big && choice_end;

  // Cancellation of the open block and of the arriving group
  assign build_cancel_now = build_cancel || inv_cancels_block(inv, build_pc);
  assign group_cancel     = choice_cancel || inv_cancels_block(inv, choice_pc) || (!begins && build_cancel_now);

  // Append the group's slots behind the line so far
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      merged_body[j] = build_body[j];
      if (4'(j) >= base_count) begin
        merged_body[j] = '0;
        for (int b = 0; b <= j; b++) begin
          if (base_count == 4'(b)) begin
            merged_body[j] = choice_body[j-b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      build_open     <= 1'b0;
      build_dropping <= 1'b0;
      build_cancel   <= 1'b0;
      build_count    <= 4'd0;
      build_size     <= 5'd0;
    end else begin
      if (takes) begin
        build_open     <= !too_big && !choice_end;
        build_dropping <= too_big && !choice_end;
        build_cancel   <= group_cancel;
        build_count    <= total_count[3:0];
        build_size     <= total_size;
      end else begin
        build_cancel <= build_cancel_now;
        if (choice_valid && choice_end) begin
          build_dropping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (takes) begin
      build_pc   <= choice_pc;
      build_body <= merged_body;
    end
  end

  // Completed line
  logic                    line_valid;
  logic [PC_W-1:0]         line_pc;
  logic                    line_cancel;
  logic [3:0]              line_count;
  logic [3:0]              line_exit;
  body_t [SLOTS-1:0]       line_body;

  assign line_valid  = complete;
  assign line_pc     = choice_pc;
  assign line_cancel = group_cancel;
  assign line_count  = total_count[3:0];
  assign line_exit   = 4'(total_size - 5'd1);
  assign line_body   = merged_body;

  // ==========================================================================
  // Producer hints
  // ==========================================================================

  logic [SLOTS-1:0][4:0]   slot_rd;
  logic [SLOTS-1:0]        slot_rd_v;
  logic [SLOTS-1:0][4:0]   slot_rn;
  logic [SLOTS-1:0]        slot_rn_v;
  logic [SLOTS-1:0][4:0]   slot_rm;
  logic [SLOTS-1:0]        slot_rm_v;
  logic [SLOTS-1:0][3:0]   hint_rn;
  logic [SLOTS-1:0][3:0]   hint_rm;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_regs
    assign slot_rd[j]   = line_body[j].rd;
    assign slot_rd_v[j] = line_body[j].rd_v;
    assign slot_rn[j]   = line_body[j].rn;
    assign slot_rn_v[j] = line_body[j].rn_v;
    assign slot_rm[j]   = line_body[j].rm;
    assign slot_rm_v[j] = line_body[j].rm_v;
  end

  moc_fill_hint u_hint_rn (
    .dest         (slot_rd),
    .dest_valid   (slot_rd_v),
    .source       (slot_rn),
    .source_valid (slot_rn_v),
    .hint         (hint_rn)
  );

  moc_fill_hint u_hint_rm (
    .dest         (slot_rd),
    .dest_valid   (slot_rd_v),
    .source       (slot_rm),
    .source_valid (slot_rm_v),
    .hint         (hint_rm)
  );

  slot_t [SLOTS-1:0]       line_slot;
  logic [SLOTS-1:0]        line_pair_map;
  tag_word_t               line_tag;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      line_slot[j].pair    = line_body[j].pair;
      line_slot[j].elim    = line_body[j].elim;
      line_slot[j].cls     = line_body[j].cls;
      line_slot[j].func    = line_body[j].func;
      line_slot[j].rd      = line_body[j].rd;
      line_slot[j].rn      = line_body[j].rn;
      line_slot[j].rm      = line_body[j].rm;
      line_slot[j].rd_v    = line_body[j].rd_v;
      line_slot[j].rn_v    = line_body[j].rn_v;
      line_slot[j].rm_v    = line_body[j].rm_v;
      line_slot[j].hw      = line_body[j].hw;
      line_slot[j].hint_rn = hint_rn[j];
      line_slot[j].hint_rm = hint_rm[j];
      line_slot[j].imm     = line_body[j].imm;
      line_pair_map[j]     = line_body[j].pair;
    end
  end

  assign line_tag.zero        = '0;
  assign line_tag.tag         = tag_of(line_pc);
  assign line_tag.exit_offset = line_exit;
  assign line_tag.count       = line_count;
  assign line_tag.pair_map    = line_pair_map;

  // ==========================================================================
  // Line-write register W1
  // ==========================================================================

  // W1 keeps its line through a hold. A line that completes while W1 is full
  // and held is dropped, so the fill port never waits for rename.
  logic                    write_open;
  logic                    write_enable;
  logic                    write_clk;
  logic                    write_valid;
  logic [1:0]              victim;
  logic [PC_W-1:0]         write_pc;
  logic                    line_discard;

  assign write_open   = !(hold && write_valid);
  assign write_enable = write_open || !core_rst_n;
  assign line_discard = line_valid && !(write_open && cfg_enable);

  moc_clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // The victim way advances as each line leaves for the SRAMs
  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      victim      <= 2'd0;
    end else begin
      write_valid <= line_valid && cfg_enable;
      victim      <= victim + 2'(write_valid);
    end
  end

  always_ff @(posedge write_clk) begin
    wr_set  <= line_pc[IDX_W-1:0];
    wr_tag  <= line_tag;
    wr_line <= line_slot;
  end

  // The cancel bit follows invalidations through a hold, so it stays on clk
  assign write_pc = {wr_tag[16 +: PC_W-IDX_W], wr_set};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_cancel <= 1'b0;
    end else if (write_open) begin
      wr_cancel <= line_valid && cfg_enable && line_cancel;
    end else begin
      wr_cancel <= wr_cancel || inv_cancels_block(inv, write_pc);
    end
  end

  assign wr_valid = write_valid;
  assign wr_way   = victim;

  // ==========================================================================
  // Events
  // ==========================================================================

  // Up to three discards can meet in one cycle. They are owed and paid out
  // one pulse per cycle, which keeps the count exact.
  logic [1:0]              discard_events;
  logic [3:0]              discard_total;
  logic [2:0]              discard_owed;

  assign discard_events = 2'(abandon) + 2'(block_discard) + 2'(orphan) + 2'(line_discard);
  assign discard_total  = 4'(discard_owed) + 4'(discard_events);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_fill_line    <= 1'b0;
      ev_fill_discard <= 1'b0;
      discard_owed    <= 3'd0;
    end else begin
      ev_fill_line    <= write_valid && !hold && !wr_cancel && !inv_cancels_block(inv, write_pc);
      ev_fill_discard <= discard_total != 4'd0;
      if (discard_total == 4'd0) begin
        discard_owed <= 3'd0;
      end else if (discard_total > 4'd8) begin
        discard_owed <= 3'd7;
      end else begin
        discard_owed <= 3'(discard_total - 4'd1);
      end
    end
  end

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

  a_open_or_dropping : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    !(build_open && build_dropping));

  a_open_fits : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    build_open |-> (build_count <= 4'(SLOTS)) && (build_size <= 5'(MAX_INSNS)));

  a_line_count : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    line_valid |-> (line_count != 4'd0) && (line_count <= 4'(SLOTS)));

  a_one_discard_event : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    !(orphan && (abandon || block_discard)));
`endif

endmodule
