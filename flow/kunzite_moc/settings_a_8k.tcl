# ----------------------------------------------------------------------------
# settings_a_8k.tcl: release 4.0 (8K slots), revision A
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_a.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] settings_8k.tcl]
