# ----------------------------------------------------------------------------
# settings.tcl: top layout settings by stage, both revisions
# ----------------------------------------------------------------------------

set top_module kunzite_moc

# ============================================================================
# Cells
# ============================================================================

set site_name asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_L
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}
set hold_cells  {HB*_ASAP7*}

# ============================================================================
# Floorplan
# ============================================================================

# Bank copies by way: corner and orientation, so that each op edge faces the
# spine and each input edge the centre channel
set bank_master    moc_bank
set bank_places    {
  u_bank0  SW  R0
  u_bank1  NW  MX
  u_bank2  SE  MY
  u_bank3  NE  R180
}

# Tag SRAMs stand in the east strip with their pin edge facing west, ways 0
# and 2 beside the south banks and ways 1 and 3 beside the north ones
set tag_pattern    u_lookup/u_tag*/u_ram
set tag_gap        1.152

# Strips are sized from the cells of their unit at this utilization
set strip_utilization  0.40
set channel_height     20.0
set least_north_rows   40

# A channel between macros that holds no logic is at most 12 um wide. The
# tag SRAMs stand 11.5 um from the east banks, since the lookup logic also
# fills the room between the tag stacks and need not fill that channel.
set plain_channel      12.0
set tag_channel        11.5

# The fill strip also carries W1's 600 inputs to the mouth of the centre
# channel. The one layout with a strip of 20 um overflowed there.
set least_fill_strip   24.0

# The north banks' 1,536 op wires cross into the south half of the spine,
# where the south level mixes them with the south banks' ops. At 43 usable
# vertical tracks per um they fill 85% of a spine of 44 um and overflowed
# under the channel; 50 um brings that to 75%.
set least_spine        50.0

# Spine width taken by each rename pin, M5 and M7 by turns
set rn_pin_step        0.056

# Rename pins keep clear of the banks' edges at the spine's corners, where
# the first replanned layout overflowed
set rn_pin_margin      1.4

# The rename pins need the M7 tracks that a keep-out would take. The cell
# grid's M7 straps end at the first M8 strap, 1 um above the south edge, so
# the pins there need none; the grid stage checks that gap.
set strap_free_edges   {{south M7}}
set m7_south_gap       0.8

# Vertical pitches of M3, M5 and M7 in one step, so that the banks keep
# their pins on tracks
set track_step         0.576

# A bank turned about the x axis cannot have both its M4 and M6 pins on the
# kit's tracks, whose offsets differ by a quarter pitch. A second M4 grid
# half a pitch over the first takes the turned banks' M4 pins, and the
# router keeps the spacing between wires on the two grids.
set m4_half_grid       1

# Common period of the M4 and M6 tracks, the most the channel grows by to
# find that origin
set track_period       0.192

# Units by register name; W1 alone stands in the centre channel
set unit_patterns {
  channel  {u_fill/wr_line* u_fill/wr_set* u_fill/wr_tag* u_fill/write_valid*
            u_fill/victim* u_fill/wr_cancel* u_fill/u_gate_w1/*}
  fill     {u_fill/*}
  lookup   {u_lookup/*}
  spine    {u_select/*}
  north    {u_csr/* u_clock_reset/*}
}

set west_layers    {M4 M6}
set east_layers    {M4 M6}
set north_layers   {M5 M7}
set south_layers   {M5 M7}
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
set m5_pitch       5.4
set m5_offset      0.3
set m5_tag_width   0.6
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       10.8
set m6_offset      2.7
set m7_width       0.544
set m7_spacing     0.64
set m7_pitch       10.8
set m7_offset      1.0
set m7_pair_space  0.072
set m7_bank_steps  12
set m8_width       2.0
set m8_spacing     1.0
set m8_pitch       6.0
set m8_offset      2.0
set m9_width       2.0
set m9_spacing     1.125
set m9_pitch       6.25

# Feed pairs on a 50 um array, from 45 um east and 20 um north of the
# south-west corner, VDD 2.5 um west and VSS 2.5 um east of each site. The
# M9 pitch divides the array pitch, so a VDD strap stands under every VDD
# feed. The array starts 45 um in, so that its last column stands within
# 20 um of the tag SRAMs, whose drop reached 2.2% with the last column
# 43 um away.
set feed_pitch     50.0
set feed_edge_x    45.0
set feed_edge_y    20.0
set feed_offset    2.5

# Cut pitches that keep the V6 and V8 spacing of the deck
set m6_m7_cut_pitch  {0.078 0.078}
set m8_m9_cut_pitch  {0.114 0.114}

# ============================================================================
# Scan
# ============================================================================

set scan_chains    8
set scan_flop_map  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch   DLLx1_ASAP7_75t_L
set scan_out_gate  AND2x2_ASAP7_75t_L

# No chain may end on the first stage of a synchronizer
set scan_no_end    {u_clock_reset/u_core_rst_sync/* u_clock_reset/u_axi_rst_sync/*}

# ============================================================================
# Placement
# ============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.55
set layer_adjustment 0.25
set setup_margin     0

# The die has room to spare, so repairs may spend area for time
set area_per_period  20

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew    50
set hold_margin       20

# ============================================================================
# Routing
# ============================================================================

set post_route_hold_margin 5

# ============================================================================
# Finish
# ============================================================================

set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
