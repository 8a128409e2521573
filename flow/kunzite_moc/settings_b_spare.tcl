# ----------------------------------------------------------------------------
# settings_b_spare.tcl: revision B, release 1.2 spare base
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
