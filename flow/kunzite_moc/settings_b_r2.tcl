# ----------------------------------------------------------------------------
# settings_b_r2.tcl: release 2.0 base, revision B
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]

# ============================================================================
# Placement
# ============================================================================

# Repair works to a margin, so that the functional paths keep the slack that
# later changes need. The flow's own constraints also time scan_en into the
# banks' clock gates in the functional clock, which sign-off does not.
set setup_margin 40
