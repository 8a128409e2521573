# ----------------------------------------------------------------------------
# settings_1g.tcl: way bank layout settings, 1 GHz speed grade
# ----------------------------------------------------------------------------

# Release 2.0's floorplan, pins, spare plan and clock structure are the start
source [file join [file dirname [info script]] settings_r2.tcl]
