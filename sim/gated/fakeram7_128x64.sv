// ----------------------------------------------------------------------------
// fakeram7_128x64.sv: kit SRAM model with the clocking rule
// ----------------------------------------------------------------------------

// From release 2.0 every SRAM is clocked through a clock gate that opens only
// in a cycle in which the SRAM is read or written, since the macro draws its
// clock energy on every edge. This model behaves as the plain one and fails
// any run in which the macro sees a rising clock edge without its chip
// enable. A gate whose enable is lost or held open changes nothing at the
// ports and is seen only here.
//
// The rule is one of the functional mode. scan_en drives the test enable of
// every clock gate and clocks each SRAM with its chip enable low in shift, so
// the check stands only while scan_en is low, as the bench copies it into
// sram_rule_pkg.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    if (ce_in !== 1'b1 && !sram_rule_pkg::test_enable)
      $error("fakeram7_128x64: clock edge without chip enable, against Specification section 19");
  end

endmodule
