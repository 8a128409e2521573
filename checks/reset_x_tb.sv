// ----------------------------------------------------------------------------
// reset_x_tb.sv: control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  import moc_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime PERIOD      = 1.25ns;
  localparam int      CORE_RESET  = 8;
  localparam int      AXI_RESET   = 16;
  localparam int      AFTER       = 64;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                    rst_n;
  logic                    axi_rst_n;
  logic                    axi_phase;
  logic [7:0]              scan_out;
  logic                    fill_ready;
  logic                    lk_ready;
  logic                    lk_resp_valid;
  logic                    lk_hit;
  logic                    rn_valid;
  logic [SLOTS*OP_W-1:0]   rn_ops;
  logic [3:0]              rn_count;
  logic [IDX_W-1:0]        rn_set;
  logic [1:0]              rn_way;
  logic [SLOTS-1:0]        rn_pair;
  logic                    s_axi_awready;
  logic                    s_axi_wready;
  logic                    s_axi_bvalid;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arready;
  logic                    s_axi_rvalid;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;

  // Handshakes idle and data unknown throughout; rename and the AXI master
  // always accept
  kunzite_moc u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .fill_valid    (1'b0),
    .fill_start    (1'bx),
    .fill_end      (1'bx),
    .fill_pc       ('x),
    .fill_count    ('x),
    .fill_insn     ('x),
    .fill_ready    (fill_ready),
    .lk_valid      (1'b0),
    .lk_start      ('x),
    .lk_exit       ('x),
    .lk_ready      (lk_ready),
    .lk_resp_valid (lk_resp_valid),
    .lk_hit        (lk_hit),
    .rn_valid      (rn_valid),
    .rn_ops        (rn_ops),
    .rn_count      (rn_count),
    .rn_set        (rn_set),
    .rn_way        (rn_way),
    .rn_pair       (rn_pair),
    .rn_ready      (1'b1),
    .split_valid   (1'b0),
    .split_set     ('x),
    .split_way     ('x),
    .icinv_valid   (1'b0),
    .icinv_line    ('x),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  ('x),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (1'b1),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  ('x),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rready  (1'b1)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 11;

  // Outputs that must rest at 0 out of reset, as opposed to the readies
  localparam logic [OUTPUTS-1:0] RESTS_LOW = 11'b110_1001_1100;

  logic [OUTPUTS-1:0] sample;
  logic [OUTPUTS-1:0] core_domain;
  string              names [OUTPUTS];

  assign sample = {|scan_out,
                   s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                   rn_valid, lk_hit, lk_resp_valid, lk_ready, fill_ready};

  initial begin
    names = '{"fill_ready", "lk_ready", "lk_resp_valid", "lk_hit", "rn_valid",
              "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
              "s_axi_rvalid", "scan_out"};
    core_domain = 11'b000_0001_1111;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycle = 0;
  int misses = 0;
  int unknown = 0;
  int rise [OUTPUTS];
  int wrong [OUTPUTS];

  always @(posedge clk) cycle <= cycle + 1;

  // High in every other core cycle, ending on the AXI clock's rising edge
  always @(negedge clk) axi_phase <= (cycle % 2) == 0;

  // in_reset: the output's domain has its reset pin low at this sample
  // Each output's first miss is shown, the rest are counted
  task automatic check(input string when, input logic [OUTPUTS-1:0] in_reset);
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if ($isunknown(sample[bit_index])) begin
        unknown++;
        if (wrong[bit_index]++ == 0)
          $display("MISS %s unknown %s (cycle %0d%s)", names[bit_index], when, cycle,
                   bit_index == OUTPUTS - 1 ? $sformatf(", bits %b", scan_out) : "");
      end else if (sample[bit_index] && (in_reset[bit_index] || RESTS_LOW[bit_index])) begin
        if (wrong[bit_index]++ == 0)
          $display("MISS %s high %s (cycle %0d)", names[bit_index], when, cycle);
      end else if (sample[bit_index] && rise[bit_index] < 0) begin
        rise[bit_index] = cycle;
      end
    end
  endtask

  initial begin
    foreach (rise[index]) begin
      rise[index]  = -1;
      wrong[index] = 0;
    end
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;

    // Both resets low for their minimum length from an unknown state
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    check("at the end of the core reset", '1);
    rst_n = 1'b1;

    repeat (AXI_RESET - CORE_RESET - 1) begin
      @(negedge clk);
      check("during the AXI reset", ~core_domain);
    end
    @(negedge clk);
    check("at the end of the AXI reset", ~core_domain);
    axi_rst_n = 1'b1;

    repeat (AFTER) begin
      @(negedge clk);
      check("after reset", '0);
    end

    // Readies must have risen with the handshakes idle
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (wrong[bit_index] > 0) begin
        misses += wrong[bit_index];
        $display("FIGURE reset_x_%s_wrong_cycles %0d", names[bit_index], wrong[bit_index]);
      end
      if (!RESTS_LOW[bit_index]) begin
        if (rise[bit_index] < 0) begin
          misses++;
          $display("MISS %s never rose after reset", names[bit_index]);
        end else begin
          $display("FIGURE reset_x_%s_rise_after %0d", names[bit_index],
                   rise[bit_index] - (core_domain[bit_index] ? CORE_RESET : AXI_RESET));
        end
      end
    end

    $display("FIGURE reset_x_cycles %0d", cycle);
    $display("FIGURE reset_x_unknown %0d", unknown);
    $display("FIGURE reset_x_misses %0d", misses);
    $display("RESET_X DONE");
    $finish;
  end

endmodule
