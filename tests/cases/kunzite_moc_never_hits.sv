// ----------------------------------------------------------------------------
// kunzite_moc_never_hits.sv: cache that answers every lookup with a miss
// ----------------------------------------------------------------------------

module kunzite_moc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         fill_valid,
  input  logic         fill_start,
  input  logic         fill_end,
  input  logic [45:0]  fill_pc,
  input  logic [3:0]   fill_count,
  input  logic [575:0] fill_insn,
  output logic         fill_ready,
  input  logic         lk_valid,
  input  logic [45:0]  lk_start,
  input  logic [3:0]   lk_exit,
  output logic         lk_ready,
  output logic         lk_resp_valid,
  output logic         lk_hit,
  output logic         rn_valid,
  output logic [767:0] rn_ops,
  output logic [3:0]   rn_count,
  output logic [6:0]   rn_set,
  output logic [1:0]   rn_way,
  output logic [7:0]   rn_pair,
  input  logic         rn_ready,
  input  logic         split_valid,
  input  logic [6:0]   split_set,
  input  logic [1:0]   split_way,
  input  logic         icinv_valid,
  input  logic [41:0]  icinv_line,
  input  logic         s_axi_awvalid,
  input  logic [11:0]  s_axi_awaddr,
  output logic         s_axi_awready,
  input  logic         s_axi_wvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rready
);

  // Lookup responses four cycles after acceptance, always a miss
  logic [3:0] accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) accepted <= '0;
    else accepted <= {accepted[2:0], lk_valid && lk_ready};
  end

  assign lk_ready      = rst_n;
  assign lk_resp_valid = accepted[3];
  assign lk_hit        = 1'b0;
  assign fill_ready    = rst_n;

  assign scan_out      = '0;
  assign rn_valid      = 1'b0;
  assign rn_ops        = '0;
  assign rn_count      = '0;
  assign rn_set        = '0;
  assign rn_way        = '0;
  assign rn_pair       = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready  = 1'b0;
  assign s_axi_bvalid  = 1'b0;
  assign s_axi_bresp   = '0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid  = 1'b0;
  assign s_axi_rdata   = '0;
  assign s_axi_rresp   = '0;

endmodule
