# ------------------------------------------------------------------
# kunzite_moc_1g_shift.sdc: 1 GHz grade top level, scan shift mode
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

# Test mode puts the AXI registers on clk through the AXI clock mux
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tag SRAM has a typical view only, so its delays and its setup and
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
set shift_inputs [get_ports -filter "direction == input" \
    {fill_* lk_* rn_* split_* icinv_* axi_phase s_axi_* scan_in*}]
set_input_delay  {*}$outside -max 5000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# Scan enable, 1 at every shift edge and 0 at a capture edge. It changes at
# most 2.5 ns after a clk edge and is timed at the shift period to every scan
# flop's select and every clock gate's test enable.
set_input_delay  {*}$outside -max 2500 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_n and axi_rst_n reach only the first stages of their synchronizers.
# The input delays only mark the pins as constrained, because the bound
# below replaces the setup check. Each path is held to one core cycle
# without clock latency, so the release is seen within a cycle of the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports axi_rst_n]

# Asynchronous resets, bounded in place of the setup check
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]

# Hold does not apply to an asynchronous pin, because the synchronizer
# resolves a release that comes at any time.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
