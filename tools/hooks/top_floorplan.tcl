# ----------------------------------------------------------------------------
# top_floorplan.tcl: the top's price of speed, kept in its database
# ----------------------------------------------------------------------------

set_opt_config -area_per_period $::area_per_period
