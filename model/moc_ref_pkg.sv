// ----------------------------------------------------------------------------
// moc_ref_pkg.sv: transaction-level reference model of the cache
// ----------------------------------------------------------------------------

package moc_ref_pkg;

  import moc_pkg::*;

  // --------------------------------------------------------------------------
  // Outcome of a filled block
  // --------------------------------------------------------------------------

  localparam int MAX_INSNS = 16;
  localparam int FUSE_W    = 3;

  typedef logic [FUSE_W-1:0] fuse_t;

  typedef enum int {
    BLOCK_WRITTEN     = 0,
    BLOCK_TOO_LONG    = 1,
    BLOCK_TOO_MANY    = 2,
    BLOCK_UNCACHEABLE = 3
  } block_result_e;

  typedef struct packed {
    logic [SLOTS*SLOT_W-1:0] line;
    logic [63:0]             tag_word;
    logic [IDX_W-1:0]        set;
    logic [3:0]              count;
    logic [7:0]              pair_map;
    logic [3:0]              pairs;
  } line_image_t;

  // --------------------------------------------------------------------------
  // Immediate ranges
  // --------------------------------------------------------------------------

  function automatic bit fits_signed(input logic [31:0] value, input int bits);
    logic [31:0] top;
    top = value >> (bits - 1);
    return (top == 32'h0) || (top == (32'hffff_ffff >> (bits - 1)));
  endfunction

  function automatic bit cacheable(input insn_t insn);
    return fits_signed(insn.imm, 26);
  endfunction

  // --------------------------------------------------------------------------
  // Fusion rules
  // --------------------------------------------------------------------------

  function automatic bit match_cb(input insn_t a, input insn_t b);
    return a.cls == CLS_CMP && b.cls == CLS_BCOND && fits_signed(b.imm, 14) &&
           (a.rm_v || a.imm[31:8] == 24'h0);
  endfunction

  function automatic bit match_ag(input insn_t a, input insn_t b);
    return a.cls == CLS_ADRP && b.cls == CLS_ADDI && b.func == 4'd0 && a.rd_v && b.rd_v &&
           b.rn_v && !b.rm_v && b.rn == a.rd && b.rd == a.rd && fits_signed(a.imm, 14) &&
           b.imm[31:12] == 20'h0;
  endfunction

  function automatic bit match_wm(input insn_t a, input insn_t b);
    return a.cls == CLS_MOVZ && b.cls == CLS_MOVK && a.rd_v && b.rd_v && b.rd == a.rd &&
           a.hw == 2'd0 && b.hw == 2'd1 && a.imm[31:16] == 16'h0 && b.imm[31:10] == 22'h0;
  endfunction

  // Kind of the pair (a, b), KIND_SINGLE when no enabled rule matches
  function automatic logic [1:0] pair_kind(input insn_t a, input insn_t b,
                                           input logic [2:0] fuse_dis);
    if (!fuse_dis[0] && match_cb(a, b)) return KIND_CB;
    if (!fuse_dis[1] && match_ag(a, b)) return KIND_AG;
    if (!fuse_dis[2] && match_wm(a, b)) return KIND_WM;
    return KIND_SINGLE;
  endfunction

  // --------------------------------------------------------------------------
  // Slot assembly
  // --------------------------------------------------------------------------

  function automatic slot_t single_slot(input insn_t a);
    slot_t slot;
    slot = '0;
    slot.cls  = a.cls;
    slot.func = a.func;
    slot.rd   = a.rd;
    slot.rn   = a.rn;
    slot.rm   = a.rm;
    slot.rd_v = a.rd_v;
    slot.rn_v = a.rn_v;
    slot.rm_v = a.rm_v;
    slot.hw   = a.hw;
    slot.imm  = a.imm[25:0];
    slot.elim = a.cls == CLS_MOV && a.rd_v && a.rn_v && !a.rm_v && a.rd != 5'd31 &&
                a.rn != 5'd31;
    return slot;
  endfunction

  function automatic slot_t pair_slot(input logic [1:0] kind, input insn_t a, input insn_t b);
    slot_t slot;
    slot = '0;
    slot.pair = 1'b1;
    slot.cls  = a.cls;
    slot.func = a.func;
    case (kind)
      KIND_CB: begin
        slot.rn   = a.rn;
        slot.rm   = a.rm;
        slot.rn_v = a.rn_v;
        slot.rm_v = a.rm_v;
        slot.imm  = {b.func, b.imm[13:0], a.imm[7:0]};
      end
      KIND_AG: begin
        slot.rd   = a.rd;
        slot.rd_v = 1'b1;
        slot.imm  = {a.imm[13:0], b.imm[11:0]};
      end
      default: begin
        slot.rd   = a.rd;
        slot.rd_v = 1'b1;
        slot.imm  = {b.imm[9:0], a.imm[15:0]};
      end
    endcase
    return slot;
  endfunction

  // Register written by a slot, or -1
  function automatic int slot_dest(input slot_t slot);
    if (slot.pair) begin
      if (slot.cls == CLS_CMP) return -1;
      return int'(slot.rd);
    end
    if (slot.rd_v) return int'(slot.rd);
    return -1;
  endfunction

  // Sources of singles and compare-branch pairs get hints, others stay zero
  function automatic bit slot_has_sources(input slot_t slot);
    return !slot.pair || slot.cls == CLS_CMP;
  endfunction

  function automatic logic [3:0] producer_hint(input slot_t slots[SLOTS], input int j,
                                               input logic [4:0] source);
    for (int k = j - 1; k >= 0; k--) begin
      if (slot_dest(slots[k]) == int'(source)) return {1'b1, 3'(k)};
    end
    return 4'b0000;
  endfunction

  // --------------------------------------------------------------------------
  // Whole block to one line
  // --------------------------------------------------------------------------

  // The pair choice is made over the whole block, so a pair that straddles two
  // groups comes out exactly as one inside a group. fuse_dis[k] is the value
  // that the group of instruction k saw at pair match. The pair (i, i+1) is
  // matched with the group of i+1, and a slot follows the group it is formed
  // with: that of i+1, or its own at the end of the block.
  function automatic block_result_e build_line(input insn_t insns[], input logic [PC_W-1:0] start,
                                               input fuse_t fuse_dis[],
                                               output line_image_t image);
    slot_t slots[SLOTS];
    int    used;
    int    i;
    int    count;
    int    forming;
    logic [1:0] kind;

    image = '0;
    count = insns.size();
    image.set = start[IDX_W-1:0];
    if (count > MAX_INSNS) return BLOCK_TOO_LONG;
    for (int k = 0; k < count; k++) begin
      if (!cacheable(insns[k])) return BLOCK_UNCACHEABLE;
    end

    // Greedy pairing from the first instruction
    for (int k = 0; k < SLOTS; k++) slots[k] = '0;
    used = 0;
    i = 0;
    while (i < count) begin
      forming = (i + 1 < count) ? i + 1 : i;
      kind = KIND_SINGLE;
      if (i + 1 < count) kind = pair_kind(insns[i], insns[i + 1], fuse_dis[forming][2:0]);
      if (used == SLOTS) return BLOCK_TOO_MANY;
      if (kind != KIND_SINGLE) begin
        slots[used] = pair_slot(kind, insns[i], insns[i + 1]);
        image.pair_map[used] = 1'b1;
        image.pairs++;
        i += 2;
      end else begin
        slots[used] = single_slot(insns[i]);
        i += 1;
      end
      used++;
    end

    // Producer hints inside the line
    for (int j = 0; j < used; j++) begin
      if (slot_has_sources(slots[j])) begin
        if (slots[j].rn_v) slots[j].hint_rn = producer_hint(slots, j, slots[j].rn);
        if (slots[j].rm_v) slots[j].hint_rm = producer_hint(slots, j, slots[j].rm);
      end
    end

    for (int j = 0; j < SLOTS; j++) image.line[SLOT_W*j +: SLOT_W] = slots[j];
    image.count = 4'(used);
    image.tag_word = make_tag_word(start, 4'(count - 1), 4'(used), image.pair_map);
    return BLOCK_WRITTEN;
  endfunction

  function automatic logic [63:0] make_tag_word(input logic [PC_W-1:0] start,
                                                input logic [3:0] exit_offset,
                                                input logic [3:0] count,
                                                input logic [7:0] pair_map);
    tag_word_t word;
    word = '0;
    word.tag         = tag_of(start);
    word.exit_offset = exit_offset;
    word.count       = count;
    word.pair_map    = pair_map;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Unpack
  // --------------------------------------------------------------------------

  function automatic logic [1:0] slot_kind(input slot_t slot);
    if (!slot.pair) return KIND_SINGLE;
    case (slot.cls)
      CLS_CMP:  return KIND_CB;
      CLS_ADRP: return KIND_AG;
      default:  return KIND_WM;
    endcase
  endfunction

  function automatic op_t unpack_slot(input slot_t slot);
    op_t op;
    op = '0;
    op.cls     = slot.cls;
    op.func    = slot.func;
    op.kind    = slot_kind(slot);
    op.elim    = slot.elim;
    op.rd      = slot.rd;
    op.rn      = slot.rn;
    op.rm      = slot.rm;
    op.rd_v    = slot.rd_v;
    op.rn_v    = slot.rn_v;
    op.rm_v    = slot.rm_v;
    op.hw      = slot.hw;
    op.hint_rn = slot.hint_rn;
    op.hint_rm = slot.hint_rm;
    case (op.kind)
      KIND_SINGLE: begin
        op.imm_a = {{6{slot.imm[25]}}, slot.imm};
      end
      KIND_CB: begin
        op.cond  = slot.imm[25:22];
        op.imm_a = {{18{slot.imm[21]}}, slot.imm[21:8]};
        op.imm_b = {4'b0, slot.imm[7:0]};
      end
      KIND_AG: begin
        op.imm_a = {{18{slot.imm[25]}}, slot.imm[25:12]};
        op.imm_b = slot.imm[11:0];
      end
      default: begin
        op.imm_a = {6'b0, slot.imm[25:16], slot.imm[15:0]};
      end
    endcase
    return op;
  endfunction

  function automatic logic [SLOTS*OP_W-1:0] unpack_line(input logic [SLOTS*SLOT_W-1:0] line);
    logic [SLOTS*OP_W-1:0] ops;
    for (int k = 0; k < SLOTS; k++) ops[OP_W*k +: OP_W] = unpack_slot(line[SLOT_W*k +: SLOT_W]);
    return ops;
  endfunction

  // --------------------------------------------------------------------------
  // Invalidation matching
  // --------------------------------------------------------------------------

  // Sets whose cached lines an event clears
  function automatic bit clears_set(input inv_t inv, input logic [IDX_W-1:0] set);
    logic [IDX_W-5:0] low;
    if (inv.flush) return 1'b1;
    if (inv.split && set == inv.split_set) return 1'b1;
    low = inv.icinv_line[IDX_W-5:0];
    if (inv.icinv && (set[IDX_W-1:4] == low || set[IDX_W-1:4] == low - 1'b1)) return 1'b1;
    return 1'b0;
  endfunction

  // Blocks in flight that an event cancels: a block that starts in line L or
  // in line L-1 can hold bytes of line L.
  function automatic bit cancels_block(input inv_t inv, input logic [PC_W-1:0] start);
    logic [LINE_W-1:0] start_line;
    start_line = start[PC_W-1:4];
    if (inv.flush) return 1'b1;
    if (inv.split && start[IDX_W-1:0] == inv.split_set) return 1'b1;
    if (inv.icinv && (start_line == inv.icinv_line || start_line + 1'b1 == inv.icinv_line))
      return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Cache contents
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                    hit;
    logic [1:0]              way;
    logic [IDX_W-1:0]        set;
    logic [3:0]              count;
    logic [7:0]              pair_map;
    int                      reading;
    logic [SLOTS*OP_W-1:0]   ops;
  } lookup_result_t;

  class moc_ref_cache;

    bit                      valid    [SETS][WAYS];
    logic [63:0]             tag_word [SETS][WAYS];
    logic [SLOTS*SLOT_W-1:0] line     [SETS][WAYS];
    int                      reading  [SETS][WAYS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) valid[s][w] = 1'b0;
      end
    endfunction

    // A write replaces the stored line and tag. The valid bit ends set only for
    // a write that was not cancelled and not cleared at the same edge. A line
    // that a register write in flight leaves open keeps the number of its list
    // of readings, and 0 otherwise.
    function void write(input int set, input int way, input logic [63:0] word,
                        input logic [SLOTS*SLOT_W-1:0] data, input bit cancelled,
                        input bit cleared, input int line_reading);
      tag_word[set][way] = word;
      line[set][way]     = data;
      reading[set][way]  = line_reading;
      valid[set][way]    = !cancelled && !cleared;
    endfunction

    function void invalidate(input inv_t inv);
      for (int s = 0; s < SETS; s++) begin
        if (clears_set(inv, IDX_W'(s))) begin
          for (int w = 0; w < WAYS; w++) valid[s][w] = 1'b0;
        end
      end
    endfunction

    function bit way_hits(input int way, input logic [PC_W-1:0] start, input logic [3:0] exit_offset);
      tag_word_t word;
      int set;
      set = int'(start[IDX_W-1:0]);
      word = tag_word[set][way];
      return valid[set][way] && word.tag == tag_of(start) && word.exit_offset == exit_offset;
    endfunction

    // Lowest hitting way wins; killed ways and a disabled cache miss
    function lookup_result_t lookup(input logic [PC_W-1:0] start, input logic [3:0] exit_offset,
                                    input bit enable, input logic [WAYS-1:0] killed);
      lookup_result_t result;
      tag_word_t word;
      int set;
      result = '0;
      set = int'(start[IDX_W-1:0]);
      result.set = IDX_W'(set);
      if (!enable) return result;
      for (int w = 0; w < WAYS; w++) begin
        if (!killed[w] && way_hits(w, start, exit_offset)) begin
          word = tag_word[set][w];
          result.hit      = 1'b1;
          result.way      = 2'(w);
          result.count    = word.count;
          result.pair_map = word.pair_map;
          result.reading  = reading[set][w];
          result.ops      = unpack_line(line[set][w]);
          return result;
        end
      end
      return result;
    endfunction

  endclass

endpackage
