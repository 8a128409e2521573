# ----------------------------------------------------------------------------
# settings_b_eco.tcl: revision B, release 1.1 ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
