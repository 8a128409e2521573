# ----------------------------------------------------------------------------
# settings_a_eco.tcl: revision A, release 1.1 ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
