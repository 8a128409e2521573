# ----------------------------------------------------------------------------
# settings.tcl: way bank layout settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Cells
# ============================================================================

set site_name asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_L
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}

# The delay cells fall under the small sizes barred above, but hold repair
# at the port inputs needs them
set hold_cells  {HB*_ASAP7*}

# ============================================================================
# Floorplan
# ============================================================================

# Cells and SRAMs over the core
set utilization    0.52

# Unpack column beside the pin edge of each SRAM pair
set column_width   9.0
set sram_columns   4
set sram_rows      2
set sram_pattern   u_slot*/u_ram

# Slot k sits in column k/2, in the south row when k is even
set sram_orient    {MY R180}
set sram_row_gap   0.072

# Rows kept clear of the north pin edge
set north_margin_rows 2

set east_layers    {M4 M6}
set north_layers   {M5}
set pin_length     0.3

# ============================================================================
# Taps and grid
# ============================================================================

set tap_distance   25
set halo_x         1.08
set halo_y         0.54

set rail_width     0.018
set rail_pitch     0.54
set m5_width       0.12
set m5_spacing     0.072
set m5_pitch       2.7
set m5_offset      0.3
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.4
set m6_offset      3.6

# ============================================================================
# Scan
# ============================================================================

set scan_chains    8
set scan_flop_map  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# No chain may end on the first stage of a synchronizer
set scan_no_end    {}

# ============================================================================
# Placement
# ============================================================================

set signal_layers  M2-M6
set clock_layers   M4-M6
set place_density  0.60
set layer_adjustment 0.25
set setup_margin     0

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew    30
set hold_margin       20

# ============================================================================
# Routing
# ============================================================================

set post_route_hold_margin 5

# ============================================================================
# Finish
# ============================================================================

# Rows take the implant of their cells, so every flavour needs its fillers
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
