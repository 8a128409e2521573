// ----------------------------------------------------------------------------
// moc_divider.sv: AXI clock divider register
// ----------------------------------------------------------------------------

module moc_divider (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so a reset of either domain never stops the AXI clock
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
