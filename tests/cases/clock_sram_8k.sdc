# ----------------------------------------------------------------------------
# clock_sram_8k.sdc: clock of the late SRAM case
# ----------------------------------------------------------------------------

# No slew limit, so that the SRAM's insertion and skew alone can miss
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
