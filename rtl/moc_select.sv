// ----------------------------------------------------------------------------
// moc_select.sv: hit select, rename output register and skid
// ----------------------------------------------------------------------------

module moc_select
  import moc_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // Bank output registers
  input  logic [SLOTS*OP_W-1:0]  op_data0,
  input  logic [SLOTS*OP_W-1:0]  op_data1,
  input  logic [SLOTS*OP_W-1:0]  op_data2,
  input  logic [SLOTS*OP_W-1:0]  op_data3,

  // Hit-way register
  input  logic                   hit_valid,
  input  logic [WAYS-1:0]        hit_onehot,
  input  logic [1:0]             hit_way,
  input  logic [IDX_W-1:0]       hit_set,
  input  logic [3:0]             hit_count,
  input  logic [SLOTS-1:0]       hit_pair,

  // Rename port
  input  logic                   rn_ready,
  output logic                   rn_valid,
  output logic [SLOTS*OP_W-1:0]  rn_ops,
  output logic [3:0]             rn_count,
  output logic [IDX_W-1:0]       rn_set,
  output logic [1:0]             rn_way,
  output logic [SLOTS-1:0]       rn_pair,

  output logic                   hold
);

  localparam int GROUP_W = SLOTS * OP_W;

  // ==========================================================================
  // Hold
  // ==========================================================================

  logic stall;
  logic incoming;

  assign stall = rn_valid && !rn_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= stall;
    end
  end

  // The hit-way register is held with the pipeline, so a held group is taken
  // only once, in the cycle in which the hold is released
  assign incoming = hit_valid && !hold;

  // ==========================================================================
  // Skid occupancy
  // ==========================================================================

  logic               clk_skid;
  logic               skid_valid;
  logic [GROUP_W-1:0] skid_ops;
  logic [3:0]         skid_count;
  logic [IDX_W-1:0]   skid_set;
  logic [1:0]         skid_way;
  logic [SLOTS-1:0]   skid_pair;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else if (stall) begin
      skid_valid <= skid_valid || incoming;
    end else begin
      skid_valid <= skid_valid && incoming;
    end
  end

  // ==========================================================================
  // Two-level way select
  // ==========================================================================

  logic [WAYS-1:0]    take_way;
  logic [GROUP_W-1:0] north_ops;
  logic [GROUP_W-1:0] group_ops;
  logic [3:0]         group_count;
  logic [IDX_W-1:0]   group_set;
  logic [1:0]         group_way;
  logic [SLOTS-1:0]   group_pair;

  // A waiting skid group takes the place of the banks
  assign take_way = hit_onehot & {WAYS{!skid_valid}};

  // North banks (ways 1 and 3)
  assign north_ops = ({GROUP_W{take_way[1]}} & op_data1)
                   | ({GROUP_W{take_way[3]}} & op_data3);

  // South banks (ways 0 and 2) and the skid
  assign group_ops = ({GROUP_W{take_way[0]}} & op_data0)
                   | ({GROUP_W{take_way[2]}} & op_data2)
                   | ({GROUP_W{skid_valid}}  & skid_ops)
                   | north_ops;

  assign group_count = skid_valid ? skid_count : hit_count;
  assign group_set   = skid_valid ? skid_set   : hit_set;
  assign group_way   = skid_valid ? skid_way   : hit_way;
  assign group_pair  = skid_valid ? skid_pair  : hit_pair;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  moc_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (!hold || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (clk_skid)
  );

  // The skid is full only while the hold is high, so loading it in every
  // cycle without hold never overwrites a waiting group
  always_ff @(posedge clk_skid) begin
    skid_ops   <= group_ops;
    skid_count <= group_count;
    skid_set   <= group_set;
    skid_way   <= group_way;
    skid_pair  <= group_pair;
  end

  // ==========================================================================
  // Rename output register
  // ==========================================================================

  logic clk_output;

  moc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (!stall || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (!core_rst_n) begin
      rn_valid <= 1'b0;
    end else begin
      rn_valid <= skid_valid || incoming;
    end
  end

  always_ff @(posedge clk_output) begin
    rn_ops   <= group_ops;
    rn_count <= group_count;
    rn_set   <= group_set;
    rn_way   <= group_way;
    rn_pair  <= group_pair;
  end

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

  a_skid_only_in_hold : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    skid_valid |-> hold);

  a_one_hit_way : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    hit_valid |-> $onehot(hit_onehot));
`endif

endmodule
