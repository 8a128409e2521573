# ----------------------------------------------------------------------------
# flat_spare.sdc: clock and ports of the spare cases
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 200 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
