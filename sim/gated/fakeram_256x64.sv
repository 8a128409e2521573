// ----------------------------------------------------------------------------
// fakeram_256x64.sv: kit SRAM model of release 4.0 with the clocking rule
// ----------------------------------------------------------------------------

// Release 4.0 takes the 256 x 64 macro at every slot and tag position, behind
// the same clock gate as release 2.0 (Specification, section 19). This model
// behaves as the plain one and fails any run in which the macro sees a rising
// clock edge without its chip enable while scan_en, the test enable of every
// clock gate, is low, as the bench copies it into sram_rule_pkg.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    if (ce_in !== 1'b1 && !sram_rule_pkg::test_enable)
      $error("fakeram_256x64: clock edge without chip enable, against Specification section 19");
  end

endmodule
