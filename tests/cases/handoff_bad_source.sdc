# ----------------------------------------------------------------------------
# handoff_bad_source.sdc: source constraints of the hand-off cases
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]

# Functional mode holds the test input low
set_case_analysis 0 [get_ports test_mode]

set_input_delay  -clock clk -max 300 [get_ports d]
set_input_delay  -clock clk -min 0   [get_ports d]
set_output_delay -clock clk -max 300 [get_ports q]
set_output_delay -clock clk -min 0   [get_ports q]
