# ----------------------------------------------------------------------------
# settings_a_spare.tcl: revision A, release 1.2 spare base
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
