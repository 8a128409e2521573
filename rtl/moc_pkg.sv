// ----------------------------------------------------------------------------
// moc_pkg.sv: sizes, formats and invalidation matching
// ----------------------------------------------------------------------------

package moc_pkg;

  // Sizes
  localparam int SETS   = 128;
  localparam int IDX_W  = $clog2(SETS);
  localparam int WAYS   = 4;
  localparam int SLOTS  = 8;
  localparam int INSN_W = 72;
  localparam int SLOT_W = 64;
  localparam int OP_W   = 96;
  localparam int PC_W   = 46;
  localparam int LINE_W = 42;
  localparam int TAG_W  = 40;

  // Instruction classes
  localparam logic [3:0] CLS_ALU   = 4'd0;
  localparam logic [3:0] CLS_ALUI  = 4'd1;
  localparam logic [3:0] CLS_CMP   = 4'd2;
  localparam logic [3:0] CLS_BCOND = 4'd3;
  localparam logic [3:0] CLS_ADRP  = 4'd4;
  localparam logic [3:0] CLS_ADDI  = 4'd5;
  localparam logic [3:0] CLS_MOVZ  = 4'd6;
  localparam logic [3:0] CLS_MOVK  = 4'd7;
  localparam logic [3:0] CLS_MOV   = 4'd8;
  localparam logic [3:0] CLS_LOAD  = 4'd9;
  localparam logic [3:0] CLS_STORE = 4'd10;
  localparam logic [3:0] CLS_BR    = 4'd11;

  // Fused pair kinds in an op
  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_CB     = 2'd1;
  localparam logic [1:0] KIND_AG     = 2'd2;
  localparam logic [1:0] KIND_WM     = 2'd3;

  // Decoded instruction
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
    logic [11:0] side;
  } insn_t;

  // Slot as stored in the slot SRAMs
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
    logic [3:0]  hint_rn;
    logic [3:0]  hint_rm;
    logic [25:0] imm;
  } slot_t;

  // Tag word as stored in the tag SRAMs
  typedef struct packed {
    logic [7:0]       zero;
    logic [TAG_W-1:0] tag;
    logic [3:0]       exit_offset;
    logic [3:0]       count;
    logic [7:0]       pair_map;
  } tag_word_t;

  // Rename-ready op
  typedef struct packed {
    logic [3:0]  cls;
    logic [3:0]  func;
    logic [1:0]  kind;
    logic        elim;
    logic [4:0]  rd;
    logic [4:0]  rn;
    logic [4:0]  rm;
    logic        rd_v;
    logic        rn_v;
    logic        rm_v;
    logic [1:0]  hw;
    logic [3:0]  hint_rn;
    logic [3:0]  hint_rm;
    logic [3:0]  cond;
    logic [31:0] imm_a;
    logic [11:0] imm_b;
    logic [8:0]  zero;
  } op_t;

  // Invalidation event, one cycle after the port register
  typedef struct packed {
    logic              split;
    logic [IDX_W-1:0]  split_set;
    logic              icinv;
    logic [LINE_W-1:0] icinv_line;
    logic              flush;
  } inv_t;

  // Tag of a block start address
  function automatic logic [TAG_W-1:0] tag_of(input logic [PC_W-1:0] start);
    tag_of = TAG_W'(start[PC_W-1:IDX_W]);
  endfunction

  // Cached sets that an event clears
  function automatic logic inv_clears_set(input inv_t inv, input logic [IDX_W-1:0] set);
    logic [IDX_W-5:0] line_low;
    logic [IDX_W-5:0] line_before;
    line_low = inv.icinv_line[IDX_W-5:0];
    line_before = line_low - 1'b1;
    inv_clears_set = inv.flush;
    if (inv.split && set == inv.split_set) inv_clears_set = 1'b1;
    if (inv.icinv && set[IDX_W-1:4] == line_low) inv_clears_set = 1'b1;
    if (inv.icinv && set[IDX_W-1:4] == line_before) inv_clears_set = 1'b1;
  endfunction

  // Blocks in flight that an event cancels
  function automatic logic inv_cancels_block(input inv_t inv, input logic [PC_W-1:0] start);
    logic [LINE_W-1:0] start_line;
    start_line = start[PC_W-1:4];
    inv_cancels_block = inv.flush;
    if (inv.split && start[IDX_W-1:0] == inv.split_set) inv_cancels_block = 1'b1;
    if (inv.icinv && start_line == inv.icinv_line) inv_cancels_block = 1'b1;
    if (inv.icinv && start_line + 1'b1 == inv.icinv_line) inv_cancels_block = 1'b1;
  endfunction

endpackage
