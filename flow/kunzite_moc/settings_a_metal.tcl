# ----------------------------------------------------------------------------
# settings_a_metal.tcl: revision A, release 1.2 metal-only ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] settings_metal.tcl]
