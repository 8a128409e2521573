# ------------------------------------------------------------------
# moc_bank_1g_flow.sdc: 1 GHz grade way bank, functional clock with scan free
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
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

# Read index and hold from the lookup
set_input_delay {*}$outside -max 560 [get_ports rd_*]
set_input_delay {*}$outside -min 0   [get_ports rd_*]

# The tag match leaves the compare at the top in the SRAM cycle itself, so
# it arrives later than the index
set_input_delay {*}$outside -max 600 [get_ports rd_match]
set_input_delay {*}$outside -min 0   [get_ports rd_match]

# Line write from the centre channel
set_input_delay {*}$outside -max 560 [get_ports wr_*]
set_input_delay {*}$outside -min 0   [get_ports wr_*]

# Core reset, synchronous here, from the top's synchronizer
set_input_delay {*}$outside -max 560 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Ops to the spine select
set_output_delay {*}$outside -max 720 [get_ports op_*]
set_output_delay {*}$outside -min 0   [get_ports op_*]

# Scan enable and chain ends. The enable is left free, so that the
# shift paths get hold repair in the flow along with the functional ones.
set_input_delay  {*}$outside -max 500 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]

# Sign-off times the enable in the shift mode at 10 ns, to every scan flop
# and clock gate test enable, and holds it at 0 in the functional mode, so
# in this flow-only constraint its setup is left out and repair works on the
# functional paths; its hold stays. The timing views keep the enable's setup
# arcs: flow/views.tcl sets views_sdc, and the exception is then not made.
if {![info exists ::views_sdc]} {
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay  {*}$outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
