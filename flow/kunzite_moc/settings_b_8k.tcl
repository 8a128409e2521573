# ----------------------------------------------------------------------------
# settings_b_8k.tcl: release 4.0 (8K slots), revision B
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings_b.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] settings_8k.tcl]
