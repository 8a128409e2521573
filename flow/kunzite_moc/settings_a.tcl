# ----------------------------------------------------------------------------
# settings_a.tcl: revision A, revision B plus the east strip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The strip runs along the whole east edge. The units keep their places in
# it, and only the east pins move, with the edge.
set revision   a
set east_strip 10.0
