// ----------------------------------------------------------------------------
// moc_tb_pkg.sv: instruction builders and stimulus for the testbench
// ----------------------------------------------------------------------------

package moc_tb_pkg;

  import moc_pkg::*;
  import moc_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Single instructions
  // --------------------------------------------------------------------------

  // Builders live in classes, so that each call stays a call
  class moc_tb_insn;
    static function insn_t make(input logic [3:0] cls, input logic [3:0] func, input int rd,
                                input int rn, input int rm, input bit rd_v, input bit rn_v,
                                input bit rm_v, input logic [1:0] hw, input logic [31:0] imm);
      insn_t insn;
      insn = '0;
      insn.cls  = cls;
      insn.func = func;
      insn.rd   = 5'(rd);
      insn.rn   = 5'(rn);
      insn.rm   = 5'(rm);
      insn.rd_v = rd_v;
      insn.rn_v = rn_v;
      insn.rm_v = rm_v;
      insn.hw   = hw;
      insn.imm  = imm;
      return insn;
    endfunction
  endclass

  function automatic insn_t make_insn(input logic [3:0] cls, input logic [3:0] func,
                                      input int rd, input int rn, input int rm,
                                      input bit rd_v, input bit rn_v, input bit rm_v,
                                      input logic [1:0] hw, input logic [31:0] imm);
    return moc_tb_insn::make(cls, func, rd, rn, rm, rd_v, rn_v, rm_v, hw, imm);
  endfunction

  function automatic insn_t alu(input int rd, input int rn, input int rm);
    return make_insn(CLS_ALU, 4'd2, rd, rn, rm, 1, 1, 1, 2'd0, 32'd0);
  endfunction

  function automatic insn_t alui(input int rd, input int rn, input logic [31:0] imm);
    return make_insn(CLS_ALUI, 4'd1, rd, rn, 0, 1, 1, 0, 2'd0, imm);
  endfunction

  function automatic insn_t cmp_reg(input int rn, input int rm);
    return make_insn(CLS_CMP, 4'd0, 0, rn, rm, 0, 1, 1, 2'd0, 32'd0);
  endfunction

  function automatic insn_t cmp_imm(input int rn, input logic [31:0] imm);
    return make_insn(CLS_CMP, 4'd1, 0, rn, 0, 0, 1, 0, 2'd0, imm);
  endfunction

  function automatic insn_t bcond(input logic [3:0] cond, input logic [31:0] offset);
    return make_insn(CLS_BCOND, cond, 0, 0, 0, 0, 0, 0, 2'd0, offset);
  endfunction

  function automatic insn_t adrp(input int rd, input logic [31:0] page);
    return make_insn(CLS_ADRP, 4'd0, rd, 0, 0, 1, 0, 0, 2'd0, page);
  endfunction

  function automatic insn_t addi(input int rd, input int rn, input logic [31:0] imm);
    return make_insn(CLS_ADDI, 4'd0, rd, rn, 0, 1, 1, 0, 2'd0, imm);
  endfunction

  function automatic insn_t movz(input int rd, input logic [31:0] imm, input logic [1:0] hw);
    return make_insn(CLS_MOVZ, 4'd0, rd, 0, 0, 1, 0, 0, hw, imm);
  endfunction

  function automatic insn_t movk(input int rd, input logic [31:0] imm, input logic [1:0] hw);
    return make_insn(CLS_MOVK, 4'd0, rd, rd, 0, 1, 1, 0, hw, imm);
  endfunction

  function automatic insn_t mov(input int rd, input int rn);
    return make_insn(CLS_MOV, 4'd0, rd, rn, 0, 1, 1, 0, 2'd0, 32'd0);
  endfunction

  function automatic insn_t load(input int rd, input int rn, input logic [31:0] offset);
    return make_insn(CLS_LOAD, 4'd3, rd, rn, 0, 1, 1, 0, 2'd0, offset);
  endfunction

  function automatic insn_t store(input int rm, input int rn, input logic [31:0] offset);
    return make_insn(CLS_STORE, 4'd3, 0, rn, rm, 0, 1, 1, 2'd0, offset);
  endfunction

  function automatic insn_t branch(input logic [31:0] offset);
    return make_insn(CLS_BR, 4'd0, 0, 0, 0, 0, 0, 0, 2'd0, offset);
  endfunction

  // --------------------------------------------------------------------------
  // Random stimulus
  // --------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same stimulus for a seed
  class moc_tb_random;

    longint unsigned state;

    function new(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    endfunction

    function int unsigned rand32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[40:9];
    endfunction

    function int rand_range(input int low, input int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(rand32() % span);
    endfunction

    function bit chance(input int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function int pick_reg();
      if (chance(10)) return 31;
      return rand_range(0, 7);
    endfunction

    function logic [31:0] small_imm(input int bits);
      logic [31:0] value;
      value = rand32();
      return 32'($signed(value) >>> (32 - bits));
    endfunction

    function insn_t random_single();
      insn_t insn;
      int kind;
      kind = rand_range(0, 12);
      case (kind)
        0: insn = alu(pick_reg(), pick_reg(), pick_reg());
        1: insn = alui(pick_reg(), pick_reg(), small_imm(12));
        2: insn = mov(pick_reg(), pick_reg());
        3: insn = load(pick_reg(), pick_reg(), small_imm(9));
        4: insn = store(pick_reg(), pick_reg(), small_imm(9));
        5: insn = branch(small_imm(20));
        6: insn = cmp_reg(pick_reg(), pick_reg());
        7: insn = bcond(4'(rand32()), small_imm(19));
        8: insn = movk(pick_reg(), small_imm(16), 2'(rand32()));
        9: insn = addi(pick_reg(), pick_reg(), small_imm(12));
        10: begin
          insn = {rand32(), rand32(), 8'(rand32())};
          insn.imm = small_imm(rand_range(1, 26));
        end
        default: insn = make_insn(4'(rand_range(12, 15)), 4'(rand32()), pick_reg(), pick_reg(),
                                  pick_reg(), 1'(rand32()), 1'(rand32()), 1'(rand32()),
                                  2'(rand32()), small_imm(16));
      endcase
      insn.side = 12'(rand32());
      return insn;
    endfunction

    // A pair that matches its rule, then one field may be pushed just outside it
    function void random_pair(output insn_t a, output insn_t b, input int near_miss_pct);
      int rule;
      int reg_d;
      int fault;
      rule = rand_range(0, 2);
      reg_d = pick_reg();
      fault = chance(near_miss_pct) ? rand_range(1, 8) : 0;
      case (rule)
        0: begin
          if (chance(50)) a = cmp_reg(pick_reg(), pick_reg());
          else a = cmp_imm(pick_reg(), 32'(rand_range(0, 255)));
          b = bcond(4'(rand32()), small_imm(14));
          case (fault)
            1: b.imm = chance(50) ? 32'd8192 : 32'hffff_dfff;
            2: begin
              a.rm_v = 1'b0;
              a.imm = 32'(rand_range(256, 70000));
            end
            3: b.cls = CLS_BR;
            4: a.cls = CLS_ALU;
            default: ;
          endcase
        end
        1: begin
          a = adrp(reg_d, small_imm(14));
          b = addi(reg_d, reg_d, 32'(rand_range(0, 4095)));
          case (fault)
            1: b.func = 4'(rand_range(1, 15));
            2: a.rd_v = 1'b0;
            3: b.rd_v = 1'b0;
            4: b.rn_v = 1'b0;
            5: b.rm_v = 1'b1;
            6: b.rn = 5'(reg_d + 1);
            7: b.rd = 5'(reg_d + 1);
            8: if (chance(50)) a.imm = chance(50) ? 32'd8192 : 32'hffff_dfff;
               else b.imm = 32'd4096;
            default: ;
          endcase
        end
        default: begin
          a = movz(reg_d, 32'(rand_range(0, 65535)), 2'd0);
          b = movk(reg_d, 32'(rand_range(0, 1023)), 2'd1);
          case (fault)
            1: a.hw = 2'(rand_range(1, 3));
            2: b.hw = chance(50) ? 2'd0 : 2'(rand_range(2, 3));
            3: a.imm = 32'h0001_0000;
            4: b.imm = 32'd1024;
            5: b.rd = 5'(reg_d + 1);
            6: a.rd_v = 1'b0;
            7: b.rd_v = 1'b0;
            default: ;
          endcase
        end
      endcase
      a.side = 12'(rand32());
      b.side = 12'(rand32());
    endfunction

    function void random_block(output insn_t insns[$], input int length,
                                         input int pair_pct, input int near_miss_pct,
                                         input int uncacheable_pct);
      insn_t a;
      insn_t b;
      insns.delete();
      while (insns.size() < length) begin
        if (insns.size() + 1 < length && chance(pair_pct)) begin
          random_pair(a, b, near_miss_pct);
          insns.push_back(a);
          insns.push_back(b);
        end else begin
          insns.push_back(random_single());
        end
      end
      if (chance(uncacheable_pct)) begin
        insns[rand_range(0, insns.size() - 1)].imm = chance(50) ? 32'h0200_0000 : 32'hfdff_ffff;
      end
    endfunction

    function logic [PC_W-1:0] random_start(input int set);
      logic [PC_W-1:0] start;
      start = {14'(rand32()), rand32()};
      if (chance(50)) start[PC_W-1:20] = '0;
      if (set >= 0) start[IDX_W-1:0] = IDX_W'(set);
      return start;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Stimulus queues
  // --------------------------------------------------------------------------

  typedef struct {
    bit                      start;
    bit                      last;
    logic [PC_W-1:0]         pc;
    int                      count;
    logic [SLOTS*INSN_W-1:0] insn;
  } group_t;

  typedef struct packed {
    logic [PC_W-1:0] start;
    logic [3:0]      exit_offset;
  } probe_t;

  // A block with the cycle in which each instruction was taken, so that its
  // line can be formed once every register write around it is known
  class moc_tb_block;
    insn_t           insns[$];
    longint          accept[$];
    logic [PC_W-1:0] start;
  endclass

  // Every line that a block can form under the register values its groups
  // may see, narrowed as hits show which one the design formed
  class moc_tb_readings;
    line_image_t images[$];
  endclass

  class moc_tb_traffic;

    group_t       fill_queue[$];
    probe_t       lookup_queue[$];
    probe_t       known[$];
    moc_tb_random rng;

    function new(input moc_tb_random source);
      rng = source;
    endfunction

    function void push_block(input insn_t insns[$], input logic [PC_W-1:0] start,
                             input int max_group);
      int index;
      group_t group;
      index = 0;
      while (index < insns.size()) begin
        group = '{default: 0};
        group.count = rng.rand_range(1, max_group);
        if (group.count > insns.size() - index) group.count = insns.size() - index;
        group.start = index == 0;
        group.pc = start + PC_W'(index);
        for (int k = 0; k < group.count; k++) group.insn[INSN_W*k +: INSN_W] = insns[index + k];
        index += group.count;
        group.last = index == insns.size();
        fill_queue.push_back(group);
      end
    endfunction

    function void push_group(input insn_t insns[$], input logic [PC_W-1:0] pc, input bit start,
                             input bit last);
      group_t group;
      group = '{default: 0};
      group.start = start;
      group.last = last;
      group.pc = pc;
      group.count = insns.size();
      for (int k = 0; k < group.count; k++) group.insn[INSN_W*k +: INSN_W] = insns[k];
      fill_queue.push_back(group);
    endfunction

    function void probe(input logic [PC_W-1:0] start, input int exit_offset);
      probe_t entry;
      entry.start = start;
      entry.exit_offset = 4'(exit_offset);
      lookup_queue.push_back(entry);
    endfunction

    function void remember(input logic [PC_W-1:0] start, input int count);
      probe_t entry;
      entry.start = start;
      entry.exit_offset = 4'(count - 1);
      known.push_back(entry);
      if (known.size() > 64) void'(known.pop_front());
    endfunction

  endclass

endpackage
