// ----------------------------------------------------------------------------
// kunzite_moc.sv: macro-op cache top level
// ----------------------------------------------------------------------------

module kunzite_moc
  import moc_pkg::*;
(
  // Clocks, resets and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_rst_n,
  input  logic                    axi_phase,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,

  // Fill port
  input  logic                    fill_valid,
  input  logic                    fill_start,
  input  logic                    fill_end,
  input  logic [PC_W-1:0]         fill_pc,
  input  logic [3:0]              fill_count,
  input  logic [SLOTS*INSN_W-1:0] fill_insn,
  output logic                    fill_ready,

  // Lookup port
  input  logic                    lk_valid,
  input  logic [PC_W-1:0]         lk_start,
  input  logic [3:0]              lk_exit,
  output logic                    lk_ready,
  output logic                    lk_resp_valid,
  output logic                    lk_hit,

  // Rename port
  output logic                    rn_valid,
  output logic [SLOTS*OP_W-1:0]   rn_ops,
  output logic [3:0]              rn_count,
  output logic [IDX_W-1:0]        rn_set,
  output logic [1:0]              rn_way,
  output logic [SLOTS-1:0]        rn_pair,
  input  logic                    rn_ready,

  // Split report and instruction-cache invalidate
  input  logic                    split_valid,
  input  logic [IDX_W-1:0]        split_set,
  input  logic [1:0]              split_way,
  input  logic                    icinv_valid,
  input  logic [LINE_W-1:0]       icinv_line,

  // AXI4-Lite register port
  input  logic                    s_axi_awvalid,
  input  logic [11:0]             s_axi_awaddr,
  output logic                    s_axi_awready,
  input  logic                    s_axi_wvalid,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_wready,
  output logic                    s_axi_bvalid,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_bready,
  input  logic                    s_axi_arvalid,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_arready,
  output logic                    s_axi_rvalid,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  input  logic                    s_axi_rready
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Clocks and resets
  logic                    axi_clk;
  logic                    core_rst_n;
  logic                    axi_rst_n_sync;

  // Configuration and events
  logic                    cfg_enable;
  logic [2:0]              cfg_fuse_dis;
  logic                    flush_req;
  logic                    flush_done;
  logic                    ev_lookup;
  logic                    ev_hit;
  logic                    ev_fill_line;
  logic                    ev_fill_discard;
  inv_t                    inv;

  // Line-write register W1
  logic                    wr_valid;
  logic [IDX_W-1:0]        wr_set;
  logic [1:0]              wr_way;
  logic [SLOT_W-1:0]       wr_tag;
  logic [SLOTS*SLOT_W-1:0] wr_line;
  logic                    wr_cancel;
  logic [WAYS-1:0]         bank_write;

  // Lookup to banks and select
  logic                    rd_valid;
  logic [IDX_W-1:0]        rd_set;
  logic                    hold;
  logic                    hit_valid;
  logic [WAYS-1:0]         hit_onehot;
  logic [1:0]              hit_way;
  logic [IDX_W-1:0]        hit_set;
  logic [3:0]              hit_count;
  logic [SLOTS-1:0]        hit_pair;

  // Bank outputs and scan chains
  logic [WAYS-1:0]         bank_op_valid;
  logic [SLOTS*OP_W-1:0]   bank_op_data [WAYS];
  logic [7:0]              bank_scan_out [WAYS];

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  moc_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_phase      (axi_phase),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n_sync (axi_rst_n_sync)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  moc_csr u_csr (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n_sync  (axi_rst_n_sync),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bready    (s_axi_bready),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rready    (s_axi_rready),
    .ev_lookup       (ev_lookup),
    .ev_hit          (ev_hit),
    .ev_fill_line    (ev_fill_line),
    .ev_fill_discard (ev_fill_discard),
    .flush_done      (flush_done),
    .cfg_enable      (cfg_enable),
    .cfg_fuse_dis    (cfg_fuse_dis),
    .flush_req       (flush_req)
  );

  // ==========================================================================
  // Fill
  // ==========================================================================

  moc_fill u_fill (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_start      (fill_start),
    .fill_end        (fill_end),
    .fill_pc         (fill_pc),
    .fill_count      (fill_count),
    .fill_insn       (fill_insn),
    .hold            (hold),
    .cfg_enable      (cfg_enable),
    .cfg_fuse_dis    (cfg_fuse_dis),
    .inv             (inv),
    .fill_ready      (fill_ready),
    .wr_valid        (wr_valid),
    .wr_set          (wr_set),
    .wr_way          (wr_way),
    .wr_tag          (wr_tag),
    .wr_line         (wr_line),
    .wr_cancel       (wr_cancel),
    .ev_fill_line    (ev_fill_line),
    .ev_fill_discard (ev_fill_discard)
  );

  // ==========================================================================
  // Lookup
  // ==========================================================================

  moc_lookup u_lookup (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .lk_valid      (lk_valid),
    .lk_start      (lk_start),
    .lk_exit       (lk_exit),
    .lk_ready      (lk_ready),
    .lk_resp_valid (lk_resp_valid),
    .lk_hit        (lk_hit),
    .split_valid   (split_valid),
    .split_set     (split_set),
    .split_way     (split_way),
    .icinv_valid   (icinv_valid),
    .icinv_line    (icinv_line),
    .flush_req     (flush_req),
    .inv           (inv),
    .flush_done    (flush_done),
    .cfg_enable    (cfg_enable),
    .rn_valid      (rn_valid),
    .rn_ready      (rn_ready),
    .wr_valid      (wr_valid),
    .wr_set        (wr_set),
    .wr_way        (wr_way),
    .wr_tag        (wr_tag),
    .wr_cancel     (wr_cancel),
    .rd_valid      (rd_valid),
    .rd_set        (rd_set),
    .hit_valid     (hit_valid),
    .hit_onehot    (hit_onehot),
    .hit_way       (hit_way),
    .hit_set       (hit_set),
    .hit_count     (hit_count),
    .hit_pair      (hit_pair),
    .ev_lookup     (ev_lookup),
    .ev_hit        (ev_hit)
  );

  // ==========================================================================
  // Way banks
  // ==========================================================================

  for (genvar way = 0; way < WAYS; way++) begin : g_bank_write
    assign bank_write[way] = wr_valid && wr_way == 2'(way);
  end

  moc_bank u_bank0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_valid (rd_valid),
    .rd_set   (rd_set),
    .rd_hold  (hold),
    .wr_valid (bank_write[0]),
    .wr_set   (wr_set),
    .wr_line  (wr_line),
    .op_valid (bank_op_valid[0]),
    .op_data  (bank_op_data[0]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (bank_scan_out[0])
  );

  moc_bank u_bank1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_valid (rd_valid),
    .rd_set   (rd_set),
    .rd_hold  (hold),
    .wr_valid (bank_write[1]),
    .wr_set   (wr_set),
    .wr_line  (wr_line),
    .op_valid (bank_op_valid[1]),
    .op_data  (bank_op_data[1]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (bank_scan_out[1])
  );

  moc_bank u_bank2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_valid (rd_valid),
    .rd_set   (rd_set),
    .rd_hold  (hold),
    .wr_valid (bank_write[2]),
    .wr_set   (wr_set),
    .wr_line  (wr_line),
    .op_valid (bank_op_valid[2]),
    .op_data  (bank_op_data[2]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (bank_scan_out[2])
  );

  moc_bank u_bank3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_valid (rd_valid),
    .rd_set   (rd_set),
    .rd_hold  (hold),
    .wr_valid (bank_write[3]),
    .wr_set   (wr_set),
    .wr_line  (wr_line),
    .op_valid (bank_op_valid[3]),
    .op_data  (bank_op_data[3]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (bank_scan_out[3])
  );

  // The flow stitches the chains through the banks and gates each bank's
  // scan input and each scan_out with scan_en, so in functional mode they
  // read 0 as here
  assign scan_out = 8'd0;

  // ==========================================================================
  // Hit select and rename output
  // ==========================================================================

  moc_select u_select (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .op_data0   (bank_op_data[0]),
    .op_data1   (bank_op_data[1]),
    .op_data2   (bank_op_data[2]),
    .op_data3   (bank_op_data[3]),
    .hit_valid  (hit_valid),
    .hit_onehot (hit_onehot),
    .hit_way    (hit_way),
    .hit_set    (hit_set),
    .hit_count  (hit_count),
    .hit_pair   (hit_pair),
    .rn_ready   (rn_ready),
    .rn_valid   (rn_valid),
    .rn_ops     (rn_ops),
    .rn_count   (rn_count),
    .rn_set     (rn_set),
    .rn_way     (rn_way),
    .rn_pair    (rn_pair),
    .hold       (hold)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The checks start once a reset has been seen: a gate-level run starts from
  // a random register state, which they need not hold before the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The bank that hits holds the read of the same lookup
  a_hit_bank_read : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    hit_valid |-> (hit_onehot & bank_op_valid) == hit_onehot);
`endif

endmodule
