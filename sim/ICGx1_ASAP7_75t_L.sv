// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv: simulation model of the kit clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Enable latch, transparent while CLK is low
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
