# ------------------------------------------------------------------
# kunzite_moc_shift.sdc: top level, scan shift mode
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

# Shift mode opens every clock gate and selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tag SRAM has a typical view only, so it carries 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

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

# AXI4-Lite slave, north, on clk in test mode
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$outside -max 1000 $axi_inputs
set_input_delay  {*}$outside -min 0    $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0    $axi_outputs

# Scan chain ends, north
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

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
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n axi_rst_n}]

# Hold does not apply to an asynchronous pin, because the synchronizer
# resolves a release that comes at any time.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
