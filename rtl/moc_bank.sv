// ----------------------------------------------------------------------------
// moc_bank.sv: way bank with eight slot SRAMs
// ----------------------------------------------------------------------------

module moc_bank
  import moc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    rd_valid,
  input  logic [IDX_W-1:0]        rd_set,
  input  logic                    rd_hold,

  input  logic                    wr_valid,
  input  logic [IDX_W-1:0]        wr_set,
  input  logic [SLOTS*SLOT_W-1:0] wr_line,

  output logic                    op_valid,
  output logic [SLOTS*OP_W-1:0]   op_data,

  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic stage_enable;
  logic in_clk;
  logic out_clk;

  assign stage_enable = !rd_hold || !rst_n;

  // LK1, W2 and LK2 valid
  moc_clock_gate u_gate_lk1 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  // LK3 output register
  moc_clock_gate u_gate_lk3 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // ==========================================================================
  // LK1 read and W2 write registers
  // ==========================================================================

  logic                    lk1_valid;
  logic [IDX_W-1:0]        lk1_set;
  logic                    w2_valid;
  logic [IDX_W-1:0]        w2_set;
  logic [SLOTS*SLOT_W-1:0] w2_line;

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      lk1_valid <= 1'b0;
      w2_valid  <= 1'b0;
    end else begin
      lk1_valid <= rd_valid;
      w2_valid  <= wr_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    lk1_set <= rd_set;
    w2_set  <= wr_set;
    w2_line <= wr_line;
  end

  // ==========================================================================
  // LK2 slot SRAMs
  // ==========================================================================

  logic                    sram_ce;
  logic                    sram_we;
  logic [IDX_W-1:0]        sram_addr;
  logic [SLOTS*SLOT_W-1:0] sram_rdata;
  logic                    lk2_valid;

  // A write takes the cycle, so a read in the same cycle is lost
  assign sram_we   = w2_valid && !rd_hold;
  assign sram_ce   = !rd_hold && (lk1_valid || w2_valid);
  assign sram_addr = w2_valid ? w2_set : lk1_set;

  moc_sram u_slot0 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[0*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[0*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot1 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[1*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[1*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot2 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[2*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[2*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot3 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[3*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[3*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot4 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[4*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[4*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot5 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[5*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[5*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot6 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[6*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[6*SLOT_W +: SLOT_W])
  );

  moc_sram u_slot7 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (w2_line[7*SLOT_W +: SLOT_W]),
    .rdata (sram_rdata[7*SLOT_W +: SLOT_W])
  );

  always_ff @(posedge in_clk) begin
    if (!rst_n)
      lk2_valid <= 1'b0;
    else
      lk2_valid <= lk1_valid && !w2_valid;
  end

  // ==========================================================================
  // LK3 unpack and output register
  // ==========================================================================

  logic [SLOTS*OP_W-1:0] unpacked;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_unpack
    moc_unpack u_unpack (
      .slot (sram_rdata[slot*SLOT_W +: SLOT_W]),
      .op   (unpacked[slot*OP_W +: OP_W])
    );
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= lk2_valid;
  end

  always_ff @(posedge out_clk) begin
    op_data <= unpacked;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No SRAM access while held
  assert property (@(posedge clk) disable iff (!rst_n) rd_hold |-> !sram_ce);

endmodule
