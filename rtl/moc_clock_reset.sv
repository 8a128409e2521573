// ----------------------------------------------------------------------------
// moc_clock_reset.sv: AXI clock divider and reset synchronizers
// ----------------------------------------------------------------------------

module moc_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_phase,
  input  logic test_mode,
  input  logic scan_en,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_n_sync
);

  // ==========================================================================
  // AXI clock
  // ==========================================================================

  logic axi_phase_q;
  logic divided;

  always_ff @(posedge clk) begin
    axi_phase_q <= axi_phase;
  end

  // Rises on the core edge that ends the cycle in which axi_phase is high
  moc_divider u_divider (
    .clk (clk),
    .d   (!axi_phase_q),
    .q   (divided)
  );

  moc_clock_mux u_axi_clk_mux (
    .clk0   (divided),
    .clk1   (clk),
    .select (test_mode),
    .clk    (axi_clk)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  moc_sync #(
    .STAGES (2)
  ) u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  moc_sync #(
    .STAGES (2)
  ) u_axi_rst_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sync)
  );

  logic unused_scan;

  assign unused_scan = scan_en;

endmodule
