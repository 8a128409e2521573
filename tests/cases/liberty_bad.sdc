# ----------------------------------------------------------------------------
# liberty_bad.sdc: clock, budgets, drive and load of the model case
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay  -clock clk -max 600 [get_ports {in_a in_b in_c}]
set_input_delay  -clock clk -min 0   [get_ports {in_a in_b in_c}]
set_output_delay -clock clk -max 600 [get_ports out_y]
set_output_delay -clock clk -min 0   [get_ports out_y]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
