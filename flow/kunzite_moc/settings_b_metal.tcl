# ----------------------------------------------------------------------------
# settings_b_metal.tcl: revision B, release 1.2 metal-only ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] settings_metal.tcl]
