# ----------------------------------------------------------------------------
# settings_a_r2.tcl: release 2.0 base, revision A
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]

# ============================================================================
# Floorplan
# ============================================================================

# The spine's bottom row draws its ground along 50 um of bare M1 rail, and
# the hold buffers of the rename outputs that stood there dropped 3.8%
set spine_bottom_row_free 1

# ============================================================================
# Placement
# ============================================================================

# Repair works to a margin, so that the functional paths keep the slack that
# later changes need. The flow's own constraints also time scan_en into the
# banks' clock gates in the functional clock, which sign-off does not.
set setup_margin 40
