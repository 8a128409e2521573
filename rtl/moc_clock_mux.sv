// ----------------------------------------------------------------------------
// moc_clock_mux.sv: test clock mux from kit cells
// ----------------------------------------------------------------------------

module moc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;
  logic muxed;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (muxed)
  );

  // Clock root of the generated AXI clock
  BUFx4_ASAP7_75t_L u_buf (
    .A (muxed),
    .Y (clk)
  );

endmodule
