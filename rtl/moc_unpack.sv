// ----------------------------------------------------------------------------
// moc_unpack.sv: slot to rename-ready op
// ----------------------------------------------------------------------------

module moc_unpack
  import moc_pkg::*;
(
  input  logic [SLOT_W-1:0] slot,
  output logic [OP_W-1:0]   op
);

  slot_t slot_fields;
  op_t   op_fields;
  logic  is_cb;
  logic  is_ag;
  logic  is_wm;

  assign slot_fields = slot_t'(slot);

  // Pair kind, any other pair class unpacks as a wide move
  assign is_cb = slot_fields.pair && (slot_fields.cls == CLS_CMP);
  assign is_ag = slot_fields.pair && (slot_fields.cls == CLS_ADRP);
  assign is_wm = slot_fields.pair && !is_cb && !is_ag;

  always_comb begin
    op_fields = '0;

    // Fields kept as stored
    op_fields.cls     = slot_fields.cls;
    op_fields.func    = slot_fields.func;
    op_fields.elim    = slot_fields.elim;
    op_fields.rd      = slot_fields.rd;
    op_fields.rn      = slot_fields.rn;
    op_fields.rm      = slot_fields.rm;
    op_fields.rd_v    = slot_fields.rd_v;
    op_fields.rn_v    = slot_fields.rn_v;
    op_fields.rm_v    = slot_fields.rm_v;
    op_fields.hw      = slot_fields.hw;
    op_fields.hint_rn = slot_fields.hint_rn;
    op_fields.hint_rm = slot_fields.hint_rm;

    // Kind, condition and immediates
    if (is_cb) begin
      op_fields.kind  = KIND_CB;
      op_fields.cond  = slot_fields.imm[25:22];
      op_fields.imm_a = {{18{slot_fields.imm[21]}}, slot_fields.imm[21:8]};
      op_fields.imm_b = {4'b0, slot_fields.imm[7:0]};
    end else if (is_ag) begin
      op_fields.kind  = KIND_AG;
      op_fields.imm_a = {{18{slot_fields.imm[25]}}, slot_fields.imm[25:12]};
      op_fields.imm_b = slot_fields.imm[11:0];
    end else if (is_wm) begin
      op_fields.kind  = KIND_WM;
      op_fields.imm_a = {6'b0, slot_fields.imm};
    end else begin
      op_fields.kind  = KIND_SINGLE;
      op_fields.imm_a = {{6{slot_fields.imm[25]}}, slot_fields.imm};
    end
  end

  assign op = op_fields;

endmodule
