# ----------------------------------------------------------------------------
# clock_bad.sdc: clock of the bad clock tree case
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_max_transition 60 -clock_path [all_clocks]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
