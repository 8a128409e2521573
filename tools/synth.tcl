# ----------------------------------------------------------------------------
# synth.tcl: synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

lassign $argv top results sdc
set sources [lrange $argv 3 end]
file mkdir $results

# ============================================================================
# Libraries
# ============================================================================

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Plain flops map to DFFHQN, whose scan twin SDFH the layout swaps in after
# the floorplan. DFFHQx4 has no twin, and scan flops come only from that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDF* DHL* DLL*}

# ============================================================================
# Settings
# ============================================================================

set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator /
read_rtl -top $top $sources

# Registers pair by name with the source, and never hold a complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Build and reports
# ============================================================================

file delete -force $results/synth_stages
synthesize -stages $results/synth_stages

report_results                   > $results/synth_results.txt
report_cell_usage                > $results/synth_cells.txt
report_checks -path_count 20     > $results/synth_paths.txt
report_check_types -violators    > $results/synth_checks.txt
write_register_record            $results/synth_registers.tsv
write_netlist                    $results/synth.v
