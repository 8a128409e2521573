# ----------------------------------------------------------------------------
# top_floorplan.tcl: the top's repair settings, kept in its database
# ----------------------------------------------------------------------------

set_opt_config -area_per_period $::area_per_period

# Sign-off times extracted wires without crosstalk, so the buffers that the
# repairs would add against switching neighbours over the banks buy nothing
set_signoff_parts -noise_cures 0
