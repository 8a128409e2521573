# ------------------------------------------------------------------
# moc_bank_r2_shift.sdc: release 2.0 way bank, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The slot SRAM has a typical view only, so its delays and its setup and
# hold times carry 10% at every corner. An early factor over 1 makes the hold
# check harder, as a late one does the setup check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional ports are idle while the chains shift. Every data port
# gets half the shift period each way, so that no path is unconstrained.
set shift_inputs [get_ports {rd_* wr_* rst_n scan_in*}]
set_input_delay  {*}$outside -max 5000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# Scan enable, 1 at every shift edge and 0 at a capture edge, timed at the
# shift period to every scan flop's select and every clock gate's test
# enable. Half the period covers the top's 2.5 ns and its wire to the bank.
set_input_delay  {*}$outside -max 5000 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
