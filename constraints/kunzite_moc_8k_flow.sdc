# ------------------------------------------------------------------
# kunzite_moc_8k_flow.sdc: release 4.0 (8K-slot), top level, functional clocks with scan free
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

# AXI clock buffer after the divider and the test clock mux
set axi_clk_buffer [get_cells -hierarchical *u_axi_clk_mux*u_buf]
set axi_clk_pin [get_pins -of_objects $axi_clk_buffer -filter "direction == output"]

# axi_clk is created on the output of the mux's clock buffer, a leaf pin
# that keeps its name in the flat netlist. The divider register ahead of
# it loads the registered axi_phase every cycle, so it toggles at half
# the core rate in the agent's phase.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clk_pin

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode selects the divider in the AXI clock mux
set_case_analysis 0 [get_ports test_mode]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill, west
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay  {*}$outside -max 550 $fill_inputs
set_input_delay  {*}$outside -min 0   $fill_inputs
set_output_delay {*}$outside -max 550 [get_ports fill_ready]
set_output_delay {*}$outside -min 0   [get_ports fill_ready]

# Lookup, east
set lookup_inputs  [get_ports -filter "direction == input" lk_*]
set lookup_outputs [get_ports -filter "direction == output" lk_*]
set_input_delay  {*}$outside -max 625 $lookup_inputs
set_input_delay  {*}$outside -min 0   $lookup_inputs
set_output_delay {*}$outside -max 600 $lookup_outputs
set_output_delay {*}$outside -min 0   $lookup_outputs

# Rename, south
set rename_outputs [get_ports -filter "direction == output" rn_*]
set_input_delay  {*}$outside -max 650 [get_ports rn_ready]
set_input_delay  {*}$outside -min 0   [get_ports rn_ready]
set_output_delay {*}$outside -max 500 $rename_outputs
set_output_delay {*}$outside -min 0   $rename_outputs

# Split report, invalidate and AXI clock phase, north
set north_inputs [get_ports {split_* icinv_* axi_phase}]
set_input_delay  {*}$outside -max 450 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs

# Scan enable and chain ends, north. The enable is left free, so that
# the shift paths get hold repair in the flow along with the functional ones.
set_input_delay  {*}$outside -max 625 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max 625 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 625 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# scan_en reaches scan_out only through the AND2 that gates each chain end.
# The enable is 0 throughout the functional mode, and sign-off times this
# port-to-port path in the shift mode at the shift period. At the functional
# period its two 625 ps budgets would only hold every repair on the
# chain ends.
set_false_path -setup -from [get_ports scan_en] -to [get_ports scan_out*]

# ------------------------------------------------------------------
# Ports on axi_clk
# ------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]

# AXI4-Lite slave, north
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$outside -max 1000 $axi_inputs
set_input_delay  {*}$outside -min 0    $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0    $axi_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_n and axi_rst_n reach only the first stages of their synchronizers.
# The input delays only mark the pins as constrained, because the bound
# below replaces the setup check. Each path is held to one core cycle
# without clock latency, so the release is seen within a cycle of the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# Asynchronous resets, bounded in place of the setup check
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n axi_rst_n}]

# Hold does not apply to an asynchronous pin, because the synchronizer
# resolves a release that comes at any time.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
