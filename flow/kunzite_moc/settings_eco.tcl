# ----------------------------------------------------------------------------
# settings_eco.tcl: release 1.1 ECO settings, both revisions
# ----------------------------------------------------------------------------

# ============================================================================
# New register bit
# ============================================================================

# FUSE_DIS bit 3 copies the write, clock, scan enable and place of bit 2,
# and follows it in its scan chain
set eco_register       {u_csr/fuse_dis_q[3]$_DFFE_PP_}
set eco_sibling        {u_csr/fuse_dis_q[2]$_DFFE_PP_}
set eco_flop_cell      SDFHx2_ASAP7_75t_R

# Registers of the sibling's next state that the new bit takes from its own
set eco_bit_registers {
  {u_csr/fuse_dis_q[2]$_DFFE_PP_}  {u_csr/fuse_dis_q[3]$_DFFE_PP_}
  {u_csr/w_data[2]$_DFFE_PP_}      {u_csr/w_data[3]$_DFFE_PP_}
}

# ============================================================================
# Read-back
# ============================================================================

# Read data bit 3 gains the term of bit 2 that selects FUSE_DIS, with the
# new bit in place of bit 2
set eco_read_register  {u_csr/r_data[3]$_DFFE_PP_}
set eco_read_sibling   {u_csr/r_data[2]$_DFFE_PP_}
set eco_read_cell      AO31x2_ASAP7_75t_R

# ============================================================================
# Move elimination
# ============================================================================

# The group register holds eight slot bodies of 56 bits, pair at bit 55
# and elim at bit 54 of each. Each elim input is cleared by the new bit.
set eco_slot_register  {u_fill/choice_body[%d]$_DFF_P_}
set eco_slot_width     56
set eco_slot_elim_bit  54
set eco_slots          8
set eco_clear_cell     AND2x4_ASAP7_75t_SL

# ============================================================================
# Placement and routing
# ============================================================================

# New cells take free sites within this distance of their load, in um
set eco_max_displacement 10

# A rewired register input whose hold falls below release 1.0's worst gets
# this delay cell
set eco_hold_cell HB1xp67_ASAP7_75t_R

# Rerouting moves an unchanged path's hold by a few tenths of a ps, which
# needs no cell, in ps
set eco_hold_tolerance 0.5

# Cells the ECO is expected to add: the flop, three of its next state, one
# of the read-back and eight elim gates, and at times a delay cell
set eco_cells_estimate 13
