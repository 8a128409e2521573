# ----------------------------------------------------------------------------
# settings_metal.tcl: release 1.2 metal-only ECO, both revisions
# ----------------------------------------------------------------------------

# ============================================================================
# New register bit
# ============================================================================

# FUSE_DIS bit 4 takes the write, clock, scan enable and place of bit 3,
# and follows it in its scan chain
set metal_register {u_csr/fuse_dis_q[4]$_DFFE_PP_}
set metal_sibling  {u_csr/fuse_dis_q[3]$_DFFE_PP_}

# Registers of the sibling's next state that the new bit takes from its own
set metal_bit_registers {
  {u_csr/fuse_dis_q[3]$_DFFE_PP_}  {u_csr/fuse_dis_q[4]$_DFFE_PP_}
  {u_csr/w_data[3]$_DFFE_PP_}      {u_csr/w_data[4]$_DFFE_PP_}
}

# ============================================================================
# Read-back
# ============================================================================

set metal_read_register {u_csr/r_data[4]$_DFFE_PP_}
set metal_read_sibling  {u_csr/r_data[3]$_DFFE_PP_}

# ============================================================================
# Hints
# ============================================================================

# W1 holds eight slots of 64 bits, rd_v at bit 38 and the two hint fields
# at bits 26 to 33 of each. Slots 0 to 6 can be producers.
set metal_line_register  {u_fill/wr_line[%d]$_DFF_P_}
set metal_line_pattern   {^u_fill/wr_line\[([0-9]+)\]\$_DFF_P_$}
set metal_slot_width     64
set metal_rd_v_bit       38
set metal_hint_bits      {26 33}
set metal_producer_slots 7

# ============================================================================
# Hold
# ============================================================================

# Rerouting moves an unchanged path's hold by a few tenths of a ps, which
# needs no cell, in ps
set metal_hold_tolerance 0.5

# The worst setup path may lose no more than the sign-off goal allows, in ps
set metal_setup_tolerance 5.0
