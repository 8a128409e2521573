// ----------------------------------------------------------------------------
// sram_rule_pkg.sv: test enable seen by the gated SRAM models
// ----------------------------------------------------------------------------

// A bench that drives scan_en copies it here, since scan_en is the test
// enable of every SRAM clock gate and the models judge their clocking rule
// only while it is low. A bench that never sets it keeps the rule at every
// edge.
package sram_rule_pkg;

  bit test_enable = 1'b0;

endpackage
