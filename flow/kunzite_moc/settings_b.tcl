# ----------------------------------------------------------------------------
# settings_b.tcl: revision B, the frozen outline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set revision   b
set east_strip 0.0
