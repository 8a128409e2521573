// ----------------------------------------------------------------------------
// kunzite_moc_tb.sv: self-checking testbench of the macro-op cache
// ----------------------------------------------------------------------------

module kunzite_moc_tb;

  import moc_pkg::*;
  import moc_ref_pkg::*;
  import moc_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  localparam int MAX_ERRORS  = 20;
  localparam int IDLE        = 0;
  localparam int OPEN        = 1;
  localparam int DROP        = 2;
  localparam int RN_READY    = 0;
  localparam int RN_RANDOM   = 1;
  localparam int RN_STALL    = 2;

  real    period_ns;
  real    drive_delay;
  string  test_name;
  string  then_name;
  int     seed;
  int     errors;
  longint cycle;
  longint watchdog_limit;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                     clk;
  logic                     agent_clk;
  logic                     rst_n;
  logic                     axi_rst_n;
  logic                     axi_phase;
  logic                     test_mode;
  logic                     scan_en;
  logic [7:0]               scan_in;
  wire  [7:0]               scan_out;

  logic                     fill_valid;
  logic                     fill_start;
  logic                     fill_end;
  logic [PC_W-1:0]          fill_pc;
  logic [3:0]               fill_count;
  logic [SLOTS*INSN_W-1:0]  fill_insn;
  wire                      fill_ready;

  logic                     lk_valid;
  logic [PC_W-1:0]          lk_start;
  logic [3:0]               lk_exit;
  wire                      lk_ready;
  wire                      lk_resp_valid;
  wire                      lk_hit;

  wire                      rn_valid;
  wire  [SLOTS*OP_W-1:0]    rn_ops;
  wire  [3:0]               rn_count;
  wire  [IDX_W-1:0]         rn_set;
  wire  [1:0]               rn_way;
  wire  [7:0]               rn_pair;
  logic                     rn_ready;

  logic                     split_valid;
  logic [IDX_W-1:0]         split_set;
  logic [1:0]               split_way;
  logic                     icinv_valid;
  logic [LINE_W-1:0]        icinv_line;

  logic                     s_axi_awvalid;
  logic [11:0]              s_axi_awaddr;
  wire                      s_axi_awready;
  logic                     s_axi_wvalid;
  logic [31:0]              s_axi_wdata;
  logic [3:0]               s_axi_wstrb;
  wire                      s_axi_wready;
  wire                      s_axi_bvalid;
  wire  [1:0]               s_axi_bresp;
  logic                     s_axi_bready;
  logic                     s_axi_arvalid;
  logic [11:0]              s_axi_araddr;
  wire                      s_axi_arready;
  wire                      s_axi_rvalid;
  wire  [31:0]              s_axi_rdata;
  wire  [1:0]               s_axi_rresp;
  logic                     s_axi_rready;

  kunzite_moc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fill_valid    (fill_valid),
    .fill_start    (fill_start),
    .fill_end      (fill_end),
    .fill_pc       (fill_pc),
    .fill_count    (fill_count),
    .fill_insn     (fill_insn),
    .fill_ready    (fill_ready),
    .lk_valid      (lk_valid),
    .lk_start      (lk_start),
    .lk_exit       (lk_exit),
    .lk_ready      (lk_ready),
    .lk_resp_valid (lk_resp_valid),
    .lk_hit        (lk_hit),
    .rn_valid      (rn_valid),
    .rn_ops        (rn_ops),
    .rn_count      (rn_count),
    .rn_set        (rn_set),
    .rn_way        (rn_way),
    .rn_pair       (rn_pair),
    .rn_ready      (rn_ready),
    .split_valid   (split_valid),
    .split_set     (split_set),
    .split_way     (split_way),
    .icinv_valid   (icinv_valid),
    .icinv_line    (icinv_line),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  moc_tb_random rng;

  function automatic int unsigned rand32();
    return rng.rand32();
  endfunction

  function automatic int rand_range(input int low, input int high);
    return rng.rand_range(low, high);
  endfunction

  function automatic bit chance(input int percent);
    return rng.chance(percent);
  endfunction

  function automatic int pick_reg();
    return rng.pick_reg();
  endfunction

  function automatic insn_t random_single();
    return rng.random_single();
  endfunction

  function automatic void random_pair(output insn_t a, output insn_t b, input int near_miss_pct);
    rng.random_pair(a, b, near_miss_pct);
  endfunction

  function automatic void random_block(output insn_t insns[$], input int length,
                                       input int pair_pct, input int near_miss_pct,
                                       input int uncacheable_pct);
    rng.random_block(insns, length, pair_pct, near_miss_pct, uncacheable_pct);
  endfunction

  function automatic logic [PC_W-1:0] random_start(input int set);
    return rng.random_start(set);
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Stimulus queues and driver
  // ==========================================================================

  moc_tb_traffic traffic;
  event   step;
  bit     fill_taken_flag;
  bit     lookup_taken_flag;
  bit     clocks_go;
  bit     agent_shift;
  bit     sampling;
  longint sampled_fill;
  longint sampled_lookups[$];
  bit     sampled_hits[$];

  int fill_idle_pct;
  int lookup_idle_pct;
  int rn_mode;
  int rn_ready_pct;
  bit split_request;
  logic [IDX_W-1:0] split_request_set;
  logic [1:0] split_request_way;
  bit icinv_request;
  logic [LINE_W-1:0] icinv_request_line;

  function automatic logic [SLOTS*INSN_W-1:0] noise_insns();
    logic [SLOTS*INSN_W-1:0] value;
    for (int k = 0; k < SLOTS * INSN_W / 32; k++) value[32*k +: 32] = rand32();
    return value;
  endfunction

  task automatic drive_inputs();
    // Fill port: a presented group stays until it is taken
    if (!fill_valid || fill_taken_flag) begin
      fill_taken_flag = 1'b0;
      if (traffic.fill_queue.size() > 0 && !chance(fill_idle_pct)) begin
        group_t group;
        logic [SLOTS*INSN_W-1:0] noise;
        group = traffic.fill_queue[0];
        noise = noise_insns();
        fill_valid = 1'b1;
        fill_start = group.start;
        fill_end   = group.last;
        fill_pc    = group.pc;
        fill_count = 4'(group.count);
        for (int k = 0; k < SLOTS; k++)
          fill_insn[INSN_W*k +: INSN_W] = (k < group.count) ? group.insn[INSN_W*k +: INSN_W] :
                                                               noise[INSN_W*k +: INSN_W];
      end else begin
        fill_valid = 1'b0;
        fill_start = 1'(rand32());
        fill_end   = 1'(rand32());
        fill_pc    = {14'(rand32()), rand32()};
        fill_count = 4'(rand32());
        fill_insn  = noise_insns();
      end
    end

    // Lookup port
    if (!lk_valid || lookup_taken_flag) begin
      lookup_taken_flag = 1'b0;
      if (traffic.lookup_queue.size() > 0 && !chance(lookup_idle_pct)) begin
        lk_valid = 1'b1;
        lk_start = traffic.lookup_queue[0].start;
        lk_exit  = traffic.lookup_queue[0].exit_offset;
      end else begin
        lk_valid = 1'b0;
        lk_start = {14'(rand32()), rand32()};
        lk_exit  = 4'(rand32());
      end
    end

    // Rename
    case (rn_mode)
      RN_READY:  rn_ready = 1'b1;
      RN_STALL:  rn_ready = 1'b0;
      default:   rn_ready = chance(rn_ready_pct);
    endcase

    // Split report and invalidate, one cycle each
    split_valid = split_request;
    split_set   = split_request ? split_request_set : 7'(rand32());
    split_way   = split_request ? split_request_way : 2'(rand32());
    split_request = 1'b0;
    icinv_valid = icinv_request;
    icinv_line  = icinv_request ? icinv_request_line : {10'(rand32()), rand32()};
    icinv_request = 1'b0;

    // Agent clock phase: high in the core cycle that ends on its rising edge
    axi_phase = !agent_clk;
  endtask

  // ==========================================================================
  // Reference timing model
  // ==========================================================================

  typedef struct packed {
    logic              valid;
    logic [PC_W-1:0]   start;
    logic [3:0]        exit_offset;
    logic [WAYS-1:0]   killed;
    logic [WAYS-1:0]   killed_alt;
    logic [63:0]       accept;
  } stage_t;

  // either_miss: the lookup sampled CTRL.enable inside a write window.
  // alt_result: the answer if the line in doubt was discarded.
  typedef struct packed {
    logic              valid;
    lookup_result_t    result;
    logic              either_miss;
    logic              alt_on;
    lookup_result_t    alt_result;
    logic [PC_W-1:0]   start;
    logic [63:0]       sampled;
    logic [63:0]       accept;
  } group_out_t;

  typedef struct packed {
    logic                    valid;
    logic                    cancelled;
    logic [1:0]              way;
    logic [IDX_W-1:0]        set;
    logic [PC_W-1:0]         start;
    logic [63:0]             tag_word;
    logic [SLOTS*SLOT_W-1:0] line;
    int                      reading;
    logic                    doubt;
    logic [63:0]             due;
  } wline_t;

  // A write of CTRL or FUSE_DIS, or an AXI reset, with the cycles that its
  // edges T and B end (A1 and A3 for a reset). answered is -1 until then.
  localparam int FIELD_ENABLE = 0;
  localparam int FIELD_FUSE   = 1;

  typedef struct {
    int         field;
    longint     taken;
    longint     answered;
    bit         reset;
    logic [7:0] value;
  } cfg_change_t;

  typedef struct {
    int         field;
    logic [7:0] value;
  } cfg_post_t;

  // A line that entered the line-write register inside a CTRL.enable window
  localparam int DOUBT_W1      = 1;
  localparam int DOUBT_W2      = 2;
  localparam int DOUBT_WRITTEN = 3;

  moc_ref_cache cache;

  bit              model_on;
  bit              trace;
  int              fill_latency;
  bit              core_sync1;
  bit              core_sync2;
  bit              hold;
  stage_t          stage0;
  stage_t          stage1;
  stage_t          stage2;
  group_out_t      stage3;
  group_out_t      out_reg;
  group_out_t      skid;
  bit              resp_valid;
  bit              resp_hit;
  inv_t            inv_now;
  wline_t          pending[$];
  moc_tb_block     pending_blocks[$];
  wline_t          w1;
  wline_t          w2;
  int              block_state;
  insn_t           block[$];
  longint          block_accept[$];
  logic [PC_W-1:0] block_start;
  bit              block_cancelled;
  int              victim;
  logic [63:0]     count_lookups;
  logic [63:0]     count_hits;
  logic [63:0]     count_lines;
  logic [31:0]     count_discards;
  bit              cfg_enable;
  fuse_t           cfg_fuse_dis;

  // Register values as the core may see them
  cfg_change_t     cfg_changes[$];
  logic [7:0]      cfg_base[2];
  cfg_post_t       cfg_taken_posts[$];
  int              cfg_answer_posts[$];
  bit              ctrl_written;
  int              lines_unsure;
  fuse_t           fuse_written;
  longint          cfg_last_answered;

  // Readings of lines that a FUSE_DIS write in flight leaves open
  moc_tb_readings  line_readings[int];
  int              last_reading;
  moc_tb_block     recheck_block;
  bit              recheck_whole;
  block_result_e   recheck_result;

  // The line in doubt, and the way it replaced as the design would hold it
  // had it been discarded
  bit              doubt_on;
  int              doubt_state;
  int              doubt_set;
  int              doubt_way;
  bit              doubt_counted;
  bit              doubt_old_valid;
  logic [63:0]     doubt_old_word;
  logic [SLOTS*SLOT_W-1:0] doubt_old_line;
  int              doubt_old_reading;

  // Expected outputs of the coming cycle
  bit              exp_ready_low;
  bit              exp_ready_free;
  bit              exp_lk_ready;
  bit              exp_rn_valid;
  group_out_t      exp_out;
  bit              exp_resp_valid;
  bit              exp_resp_hit;

  // Figures and counters of the bench itself
  bit              measure_on;
  longint          measure_ops;
  int              worst_latency;
  logic [63:0]     last_measured;
  int              model_hits_seen;
  int              model_misses_seen;
  int              model_kills_seen;
  int              enable_lookups_open;
  int              enable_lookups_across;
  int              enable_lines_open;
  int              enable_lines_held;
  int              doubts_kept;
  int              doubts_dropped;
  int              lines_read_open;
  int              hits_read_open;
  int              hits_narrowed;

  function automatic void model_clear();
    cache.reset();
    hold            = 1'b0;
    stage0          = '0;
    stage1          = '0;
    stage2          = '0;
    stage3          = '0;
    out_reg         = '0;
    skid            = '0;
    resp_valid      = 1'b0;
    resp_hit        = 1'b0;
    inv_now         = '0;
    pending.delete();
    pending_blocks.delete();
    recheck_block   = null;
    doubt_on        = 1'b0;
    w1              = '0;
    w2              = '0;
    block_state     = IDLE;
    block.delete();
    block_accept.delete();
    block_cancelled = 1'b0;
    victim          = 0;
    count_lookups   = '0;
    count_hits      = '0;
    count_lines     = '0;
    lines_unsure    = 0;
    count_discards  = '0;
  endfunction

  function automatic bit any_uncacheable(input int first);
    for (int k = first; k < block.size(); k++) begin
      if (!cacheable(block[k])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register values as the core sees them
  // ==========================================================================

  function automatic bit value_listed(input logic [7:0] values[$], input logic [7:0] value);
    foreach (values[k]) if (values[k] == value) return 1'b1;
    return 1'b0;
  endfunction

  // Values that a request sampling in the given cycle may see: the last one
  // answered before the cycle starts, then each one still open at its start
  function automatic void field_values(input int field, input longint sample,
                                       output logic [7:0] values[$]);
    logic [7:0] open[$];
    logic [7:0] settled;
    settled = cfg_base[field];
    foreach (cfg_changes[k]) begin
      if (cfg_changes[k].field != field || cfg_changes[k].taken + 1 > sample) continue;
      if (cfg_changes[k].answered >= 0 && cfg_changes[k].answered + 2 <= sample) begin
        settled = cfg_changes[k].value;
        open.delete();
      end else begin
        open.push_back(cfg_changes[k].value);
      end
    end
    values = {settled};
    foreach (open[k]) if (!value_listed(values, open[k])) values.push_back(open[k]);
  endfunction

  // CTRL.enable for a sampling cycle, 2 where either value may be seen
  function automatic int enable_at(input longint sample);
    logic [7:0] values[$];
    field_values(FIELD_ENABLE, sample, values);
    foreach (values[k]) if (values[k][0] != values[0][0]) return 2;
    return int'(values[0][0]);
  endfunction

  function automatic void cfg_open(input int field, input longint edge_cycle,
                                   input logic [7:0] value, input bit reset);
    cfg_changes.push_back('{field: field, taken: edge_cycle, answered: -1, reset: reset,
                            value: value});
    if (trace) $display("trace %0d: field %0d value %h taken at the end of cycle %0d", cycle,
                        field, value, edge_cycle);
  endfunction

  // Writes are performed and answered in order. An AXI reset closes its own
  // entries together with every write that it abandoned.
  function automatic void cfg_close(input int field, input longint edge_cycle, input bit reset);
    foreach (cfg_changes[k]) begin
      if (cfg_changes[k].answered >= 0) continue;
      if (reset) begin
        cfg_changes[k].answered = edge_cycle;
      end else if (cfg_changes[k].field == field && !cfg_changes[k].reset) begin
        cfg_changes[k].answered = edge_cycle;
        cfg_last_answered = edge_cycle;
        if (trace) $display("trace %0d: field %0d value %h answered at the end of cycle %0d", cycle,
                            field, cfg_changes[k].value, edge_cycle);
        return;
      end
    end
    if (!reset) fail("bench: a register write was answered that was never taken");
  endfunction

  function automatic void cfg_prune();
    while (cfg_changes.size() > 0 && cfg_changes[0].answered >= 0 &&
           cfg_changes[0].answered + 5000 < cycle) begin
      cfg_base[cfg_changes[0].field] = cfg_changes[0].value;
      void'(cfg_changes.pop_front());
    end
  endfunction

  // ==========================================================================
  // Blocks and their readings
  // ==========================================================================

  // Every line that a block can form, with one FUSE_DIS value for each group
  // out of those that its pair match cycle (the cycle after it was taken) may
  // see. With whole clear only the slots of the instructions so far count.
  // Returns 0 when the readings disagree on whether the block is kept, or are
  // too many to follow.
  function automatic bit block_readings(input moc_tb_block formed, input bit whole,
                                        output block_result_e result,
                                        output line_image_t images[$]);
    longint        groups[$];
    int            group_of[];
    logic [7:0]    options[MAX_INSNS][$];
    int            choice[MAX_INSNS];
    insn_t         insns[];
    fuse_t         values[];
    line_image_t   image;
    block_result_e outcome;
    int            total;
    bit            listed;

    insns    = new[formed.insns.size()];
    values   = new[formed.insns.size()];
    group_of = new[formed.insns.size()];
    foreach (insns[k]) begin
      insns[k] = formed.insns[k];
      if (groups.size() == 0 || groups[groups.size() - 1] != formed.accept[k])
        groups.push_back(formed.accept[k]);
      group_of[k] = groups.size() - 1;
    end
    total = 1;
    foreach (groups[j]) begin
      field_values(FIELD_FUSE, groups[j] + 1, options[j]);
      choice[j] = 0;
      total *= options[j].size();
      if (total > 4096) return 1'b0;
    end

    images.delete();
    result = BLOCK_WRITTEN;
    for (int n = 0; n < total; n++) begin
      foreach (values[k]) values[k] = fuse_t'(options[group_of[k]][choice[group_of[k]]]);
      outcome = build_line(insns, formed.start, values, image);
      if (n == 0) result = outcome;
      else if (outcome != result) return 1'b0;
      if (whole && outcome == BLOCK_WRITTEN) begin
        listed = 1'b0;
        foreach (images[k]) if (images[k] == image) listed = 1'b1;
        if (!listed) images.push_back(image);
      end
      for (int j = 0; j < groups.size(); j++) begin
        choice[j]++;
        if (choice[j] < options[j].size()) break;
        choice[j] = 0;
      end
    end
    return 1'b1;
  endfunction

  function automatic moc_tb_block open_block();
    moc_tb_block formed;
    formed = new();
    formed.insns  = block;
    formed.accept = block_accept;
    formed.start  = block_start;
    return formed;
  endfunction

  function automatic void accept_group();
    int first;
    line_image_t images[$];
    block_result_e result;
    wline_t line;
    moc_tb_block formed;

    if (fill_start) begin
      if (block_state == OPEN) count_discards++;
      block_state = OPEN;
      block.delete();
      block_accept.delete();
      block_start = fill_pc;
      block_cancelled = 1'b0;
    end else if (block_state == IDLE) begin
      count_discards++;
      return;
    end else if (block_state == DROP) begin
      if (fill_end) block_state = IDLE;
      return;
    end

    first = block.size();
    for (int k = 0; k < int'(fill_count); k++) begin
      block.push_back(fill_insn[INSN_W*k +: INSN_W]);
      block_accept.push_back(cycle);
    end
    if (block.size() > MAX_INSNS || any_uncacheable(first)) begin
      // Later groups are dropped uncounted up to fill_end or the next fill_start
      count_discards++;
      block_state = fill_end ? IDLE : DROP;
      return;
    end

    // A write taken at the edge that takes this group is known one cycle
    // later, when the slot count is judged again
    formed = open_block();
    if (!block_readings(formed, fill_end, result, images))
      fail($sformatf("bench: whether block %h is kept depends on a FUSE_DIS write in flight",
                     block_start));
    recheck_block  = formed;
    recheck_whole  = fill_end;
    recheck_result = result;
    if (result != BLOCK_WRITTEN) begin
      count_discards++;
      block_state = fill_end ? IDLE : DROP;
      return;
    end
    if (!fill_end) return;

    block_state = IDLE;
    line = '0;
    line.valid     = 1'b1;
    line.cancelled = block_cancelled;
    line.set       = block_start[IDX_W-1:0];
    line.start     = block_start;
    line.due       = 64'(cycle + fill_latency);
    pending.push_back(line);
    pending_blocks.push_back(formed);
  endfunction

  function automatic void recheck_group();
    line_image_t images[$];
    block_result_e result;
    if (recheck_block == null) return;
    if (!block_readings(recheck_block, recheck_whole, result, images) || result != recheck_result)
      fail($sformatf("bench: whether block %h is kept depends on a FUSE_DIS write in flight",
                     recheck_block.start));
    recheck_block = null;
  endfunction

  // The line is formed as it reaches the line-write register, when every
  // write that its groups may have seen is known
  function automatic void form_line(inout wline_t line, input moc_tb_block formed);
    line_image_t   images[$];
    block_result_e result;
    if (!block_readings(formed, 1'b1, result, images) || result != BLOCK_WRITTEN) begin
      fail($sformatf("bench: the line of block %h depends on a FUSE_DIS write in flight",
                     formed.start));
      return;
    end
    line.tag_word = images[0].tag_word;
    line.line     = images[0].line;
    line.reading  = 0;
    if (images.size() > 1) begin
      last_reading++;
      line_readings[last_reading] = new();
      line_readings[last_reading].images = images;
      line.reading = last_reading;
      lines_read_open++;
    end
  endfunction

  // ==========================================================================
  // A line in doubt
  // ==========================================================================

  // The lookup as it would go had the line in doubt been discarded
  function automatic lookup_result_t doubt_lookup(input stage_t entry, input bit enable);
    lookup_result_t result;
    bit             saved_valid;
    logic [63:0]    saved_word;
    logic [SLOTS*SLOT_W-1:0] saved_line;
    int             saved_reading;
    if (doubt_state == DOUBT_WRITTEN) begin
      saved_valid   = cache.valid[doubt_set][doubt_way];
      saved_word    = cache.tag_word[doubt_set][doubt_way];
      saved_line    = cache.line[doubt_set][doubt_way];
      saved_reading = cache.reading[doubt_set][doubt_way];
      cache.valid[doubt_set][doubt_way]    = doubt_old_valid;
      cache.tag_word[doubt_set][doubt_way] = doubt_old_word;
      cache.line[doubt_set][doubt_way]     = doubt_old_line;
      cache.reading[doubt_set][doubt_way]  = doubt_old_reading;
    end
    result = cache.lookup(entry.start, entry.exit_offset, enable, entry.killed_alt);
    if (doubt_state == DOUBT_WRITTEN) begin
      cache.valid[doubt_set][doubt_way]    = saved_valid;
      cache.tag_word[doubt_set][doubt_way] = saved_word;
      cache.line[doubt_set][doubt_way]     = saved_line;
      cache.reading[doubt_set][doubt_way]  = saved_reading;
    end
    return result;
  endfunction

  // The design showed whether it kept the line in doubt, and the model follows
  function automatic void doubt_settle(input bit kept);
    if (!kept) begin
      count_discards++;
      if (doubt_state >= DOUBT_W2) begin
        victim = (victim + WAYS - 1) % WAYS;
        if (doubt_counted) count_lines--;
      end
      case (doubt_state)
        DOUBT_W1: w1 = '0;
        DOUBT_W2: w2 = '0;
        default: begin
          cache.valid[doubt_set][doubt_way]    = doubt_old_valid;
          cache.tag_word[doubt_set][doubt_way] = doubt_old_word;
          cache.line[doubt_set][doubt_way]     = doubt_old_line;
          cache.reading[doubt_set][doubt_way]  = doubt_old_reading;
        end
      endcase
      stage2.killed = stage2.killed_alt;
      if (stage3.alt_on) begin
        count_hits += 64'(stage3.alt_result.hit) - 64'(stage3.result.hit);
        stage3.result = stage3.alt_result;
        stage3.valid  = stage3.alt_result.hit;
      end
      doubts_dropped++;
    end else begin
      doubts_kept++;
    end
    stage2.killed_alt = stage2.killed;
    stage3.alt_on = 1'b0;
    w1.doubt = 1'b0;
    w2.doubt = 1'b0;
    doubt_on = 1'b0;
  endfunction

  // One clock edge: the state at the end of the current cycle from the inputs
  // and the state during it. Transfers are taken from the design's readies,
  // which are checked separately.
  function automatic void model_edge();
    bit             in_reset;
    bit             stall;
    bit             lookup_taken;
    bit             fill_taken;
    inv_t           inv;
    inv_t           inv_next;
    logic [WAYS-1:0] written;
    group_out_t     next3;
    group_out_t     arrival;
    lookup_result_t result;
    bit             prev_reset;
    wline_t         arriving;
    lookup_result_t alt;
    int             enable;

    in_reset     = !core_sync2;
    stall        = out_reg.valid && !rn_ready;
    lookup_taken = lk_valid && lk_ready;
    fill_taken   = fill_valid && fill_ready;
    inv          = inv_now;
    inv_next     = '0;

    if (in_reset) begin
      model_clear();
    end else begin
      recheck_group();

      // Write of this edge kills the read of its way
      written = '0;
      if (w2.valid && !hold) written[w2.way] = 1'b1;

      // Tag compare in the hit-way register
      next3 = '0;
      resp_valid = 1'b0;
      if (!hold && stage2.valid) begin
        enable = enable_at(cycle);
        result = cache.lookup(stage2.start, stage2.exit_offset, enable != 0, stage2.killed);
        if (doubt_on && (doubt_state == DOUBT_WRITTEN || stage2.killed != stage2.killed_alt)) begin
          alt = doubt_lookup(stage2, enable != 0);
          if (alt != result) begin
            if (alt.hit && result.hit)
              fail($sformatf("bench: a lookup of %h cannot tell whether a line was kept",
                             stage2.start));
            next3.alt_on     = 1'b1;
            next3.alt_result = alt;
          end
        end
        next3.either_miss = enable == 2;
        if (enable == 2 && (result.hit || next3.alt_result.hit)) enable_lookups_open++;
        if (enable != 2 && enable_at(64'(stage2.accept) + 1) == 1 - enable) enable_lookups_across++;
        if (trace) $display("trace %0d: lookup of %h taken in %0d reaches LK3, enable %0d, hit %0b, hit %0b without the line in doubt",
                            cycle, stage2.start, stage2.accept, enable, result.hit,
                            next3.alt_on ? next3.alt_result.hit : result.hit);
        resp_valid = 1'b1;
        resp_hit = result.hit;
        if (result.hit) count_hits++;
        if (result.hit) model_hits_seen++;
        else model_misses_seen++;
        if (stage2.killed != 0) model_kills_seen++;
        next3.valid   = result.hit;
        next3.result  = result;
        next3.start   = stage2.start;
        next3.sampled = 64'(cycle);
        next3.accept  = stage2.accept;
      end

      // Rename output register and skid
      arrival = '0;
      if (!hold && stage3.valid) arrival = stage3;
      if (out_reg.valid && !rn_ready) begin
        if (arrival.valid) begin
          if (skid.valid) fail("model: skid overflow");
          skid = arrival;
        end
      end else if (skid.valid) begin
        out_reg = skid;
        skid = arrival;
      end else begin
        out_reg = arrival;
      end

      // Lookup stages
      if (!hold) begin
        stage3 = next3;
        stage2 = stage1;
        stage2.killed = written;
        stage2.killed_alt = written;
        if (doubt_on && w2.valid && w2.doubt) stage2.killed_alt[w2.way] = 1'b0;
        stage1 = stage0;
        stage0 = '0;
        if (lookup_taken) begin
          stage0.valid       = 1'b1;
          stage0.start       = lk_start;
          stage0.exit_offset = lk_exit;
          stage0.accept      = 64'(cycle);
          count_lookups++;
        end
      end

      // Line write and the write registers
      if (!hold) begin
        if (w2.valid) begin
          if (w2.doubt && doubt_on) begin
            doubt_state       = DOUBT_WRITTEN;
            doubt_old_valid   = cache.valid[w2.set][w2.way];
            doubt_old_word    = cache.tag_word[w2.set][w2.way];
            doubt_old_line    = cache.line[w2.set][w2.way];
            doubt_old_reading = cache.reading[w2.set][w2.way];
          end
          cache.write(int'(w2.set), int'(w2.way), w2.tag_word, w2.line,
                      w2.cancelled || cancels_block(inv, w2.start), clears_set(inv, w2.set),
                      w2.reading);
        end
        w2 = '0;
        if (w1.valid) begin
          if (doubt_on && !w1.doubt)
            fail("bench: a line leaves for a way that depends on a line in doubt");
          if (!w1.doubt && enable_at(cycle) == 0) enable_lines_held++;
          w2 = w1;
          w2.way = 2'(victim);
          w2.cancelled = w1.cancelled || cancels_block(inv, w1.start);
          victim = (victim + 1) % WAYS;
          if (!w2.cancelled) count_lines++;
          if (!w2.cancelled && flush_open) lines_unsure++;
          if (w1.doubt && doubt_on) begin
            doubt_state   = DOUBT_W2;
            doubt_way     = int'(w2.way);
            doubt_counted = !w2.cancelled;
          end
          if (trace) $display("trace %0d: line of %h leaves for set %0d way %0d%s", cycle, w2.start,
                              w2.set, w2.way, w2.cancelled ? " cancelled" : "");
        end
        w1 = '0;
      end else begin
        if (w2.valid && cancels_block(inv, w2.start)) w2.cancelled = 1'b1;
        if (w1.valid && cancels_block(inv, w1.start)) w1.cancelled = 1'b1;
      end

      // Blocks before the line-write register
      foreach (pending[k]) begin
        if (cancels_block(inv, pending[k].start)) pending[k].cancelled = 1'b1;
      end
      if (block_state == OPEN && cancels_block(inv, block_start)) block_cancelled = 1'b1;
      if (pending.size() > 0 && pending[0].due == 64'(cycle)) begin
        arriving = pending.pop_front();
        form_line(arriving, pending_blocks.pop_front());
        enable = enable_at(cycle);
        if (enable == 0) begin
          count_discards++;
        end else if (hold && w1.valid) begin
          if (w1.doubt && doubt_on) fail("bench: a line meets a held line in doubt");
          count_discards++;
        end else begin
          if (trace) $display("trace %0d: line of %h enters the line-write register, enable %0d",
                              cycle, arriving.start, enable);
          if (enable == 2) begin
            if (doubt_on) fail("bench: two lines in doubt at once");
            enable_lines_open++;
            arriving.doubt = 1'b1;
            doubt_on       = 1'b1;
            doubt_state    = DOUBT_W1;
            doubt_set      = int'(arriving.set);
          end
          w1 = arriving;
        end
      end
      if (pending.size() > 0 && pending[0].due <= 64'(cycle)) fail("model: two lines due in one cycle");

      // Fill port
      if (fill_taken) accept_group();
      if (trace && fill_taken) $display("trace %0d: group at %h start %0b end %0b count %0d", cycle,
                                         fill_pc, fill_start, fill_end, fill_count);

      // Valid bits cleared at this edge
      if (inv != 0) cache.invalidate(inv);
      if (inv != 0 && doubt_on && doubt_state == DOUBT_WRITTEN && clears_set(inv, IDX_W'(doubt_set)))
        doubt_old_valid = 1'b0;
      if (trace && inv != 0) $display("trace %0d: invalidation %h", cycle, inv);

      // Port registers of the north events
      if (split_valid) begin
        inv_next.split     = 1'b1;
        inv_next.split_set = split_set;
      end
      if (icinv_valid) begin
        inv_next.icinv      = 1'b1;
        inv_next.icinv_line = icinv_line;
      end
    end

    inv_now = inv_next;
    hold = !in_reset && stall;

    // Core reset synchronizer
    prev_reset = in_reset;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    in_reset   = !core_sync2;

    // Outputs of the coming cycle
    exp_ready_low  = in_reset && prev_reset;
    exp_ready_free = in_reset != prev_reset;
    exp_lk_ready   = !hold;
    exp_rn_valid   = out_reg.valid;
    exp_out        = out_reg;
    exp_resp_valid = resp_valid;
    exp_resp_hit   = resp_hit;
  endfunction

  function automatic void check_ready(input string name, input logic value, input bit expected);
    if (value === 1'bx || value === 1'bz) begin
      fail($sformatf("%s is unknown", name));
    end else if (exp_ready_low) begin
      if (value) fail($sformatf("%s is high while the core domain is in reset", name));
    end else if (!exp_ready_free && value !== expected) begin
      fail($sformatf("%s is %0b, expected %0b", name, value, expected));
    end
  endfunction

  function automatic lookup_result_t reading_result(input lookup_result_t base,
                                                    input line_image_t image);
    lookup_result_t result;
    result          = base;
    result.count    = image.count;
    result.pair_map = image.pair_map;
    result.ops      = unpack_line(image.line);
    return result;
  endfunction

  function automatic bit rename_fits(input lookup_result_t want);
    return rn_set === want.set && rn_way === want.way && rn_count === want.count &&
           rn_pair === want.pair_map && rn_ops === want.ops;
  endfunction

  // A line with several readings is judged against each, and keeps those
  // that fit what the design delivered
  function automatic lookup_result_t narrow_reading(input lookup_result_t want);
    moc_tb_readings known;
    moc_tb_readings fitting;
    if (want.reading == 0 || !line_readings.exists(want.reading)) return want;
    known = line_readings[want.reading];
    fitting = new();
    foreach (known.images[k]) begin
      if (rename_fits(reading_result(want, known.images[k]))) fitting.images.push_back(known.images[k]);
    end
    if (fitting.images.size() == 0) return want;
    hits_read_open++;
    if (fitting.images.size() < known.images.size()) hits_narrowed++;
    line_readings[want.reading] = fitting;
    return reading_result(want, fitting.images[0]);
  endfunction

  // A response that a CTRL.enable window or a line in doubt leaves open is
  // taken as the design gave it, when it is one of the answers allowed
  function automatic void follow_response();
    bit got;
    bit kept_fits;
    bit dropped_fits;
    if (lk_hit !== 1'b0 && lk_hit !== 1'b1) begin
      fail("lk_hit is unknown");
      return;
    end
    got = lk_hit;
    kept_fits = stage3.result.hit == got || (!got && stage3.either_miss);
    dropped_fits = stage3.alt_on && (stage3.alt_result.hit == got || (!got && stage3.either_miss));
    if (!kept_fits && !dropped_fits) begin
      if (stage3.either_miss)
        fail($sformatf("lk_hit is %0b, expected %0b (lookup of %h taken in %0d, CTRL.enable sampled inside a write window in %0d)",
                       lk_hit, exp_resp_hit, stage3.start, stage3.accept, stage3.sampled));
      else
        fail($sformatf("lk_hit is %0b, expected %0b (lookup of %h taken in %0d, CTRL.enable sampled outside every write window in %0d)",
                       lk_hit, exp_resp_hit, stage3.start, stage3.accept, stage3.sampled));
      return;
    end
    if (stage3.alt_on && kept_fits != dropped_fits) begin
      if (trace && kept_fits) $display("trace %0d: the line in doubt was kept", cycle);
      if (trace && !kept_fits) $display("trace %0d: the line in doubt was discarded", cycle);
      doubt_settle(kept_fits);
    end
    if (!got && stage3.valid) begin
      stage3.valid = 1'b0;
      count_hits--;
      model_hits_seen--;
      model_misses_seen++;
    end
  endfunction

  function automatic void check_outputs();
    op_t got;
    op_t want;
    lookup_result_t expected;
    check_ready("fill_ready", fill_ready, 1'b1);
    check_ready("lk_ready", lk_ready, exp_lk_ready);
    if (rn_valid !== exp_rn_valid) begin
      fail($sformatf("rn_valid is %0b, expected %0b", rn_valid, exp_rn_valid));
    end else if (exp_rn_valid) begin
      expected = narrow_reading(exp_out.result);
      if (rn_set !== expected.set || rn_way !== expected.way ||
          rn_count !== expected.count || rn_pair !== expected.pair_map)
        fail($sformatf("rename group set %0d way %0d count %0d pairs %b, expected %0d %0d %0d %b",
                       rn_set, rn_way, rn_count, rn_pair, expected.set,
                       expected.way, expected.count, expected.pair_map));
      for (int k = 0; k < SLOTS; k++) begin
        got = rn_ops[OP_W*k +: OP_W];
        want = expected.ops[OP_W*k +: OP_W];
        if (got !== want)
          fail($sformatf("op %0d of set %0d way %0d is %h, expected %h", k,
                         expected.set, expected.way, got, want));
      end
    end
    if (lk_resp_valid !== exp_resp_valid) begin
      fail($sformatf("lk_resp_valid is %0b, expected %0b", lk_resp_valid, exp_resp_valid));
    end else if (exp_resp_valid) begin
      follow_response();
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite agent
  // ==========================================================================

  int          axi_start_phase;
  bit          axi_sync1;
  bit          axi_sync2;
  bit          axi_reset_prev;
  bit          axi_rst_pin_prev;
  bit          axi_check_on;
  bit          axi_write_open;
  bit          axi_read_open;
  bit          axi_abort;
  bit          flush_open;
  logic [46:0] axi_outputs_prev;
  bit          bvalid_prev;
  bit          bready_prev;
  bit          rvalid_prev;
  bit          rready_prev;
  logic        smp_awready;
  logic        smp_wready;
  logic        smp_bvalid;
  logic [1:0]  smp_bresp;
  logic        smp_arready;
  logic        smp_rvalid;
  logic [31:0] smp_rdata;
  logic [1:0]  smp_rresp;

  // Register file as software sees it
  logic [31:0] snap_lookups;
  logic [31:0] snap_hits;
  logic [31:0] snap_lines;

  function automatic logic [31:0] apply_strobe(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  // Effect of a completed write on the model
  function automatic void csr_model_write(input logic [11:0] addr, input logic [31:0] data,
                                          input logic [3:0] strb);
    logic [31:0] value;
    bit core_up;
    core_up = core_sync2;
    case (addr)
      12'h004: begin
        value = apply_strobe({31'b0, cfg_enable}, data, strb);
        cfg_enable = value[0];
        if (value[1] && core_up) model_flush();
        flush_open = 1'b0;
        cfg_answer_posts.push_back(FIELD_ENABLE);
      end
      12'h008: begin
        value = apply_strobe(32'(cfg_fuse_dis), data, strb);
        cfg_fuse_dis = value[FUSE_W-1:0];
        cfg_answer_posts.push_back(FIELD_FUSE);
      end
      12'h010: if (core_up) count_lookups[31:0] = apply_strobe(count_lookups[31:0], data, strb);
      12'h014: if (core_up) count_lookups[63:32] = apply_strobe(count_lookups[63:32], data, strb);
      12'h018: if (core_up) count_hits[31:0] = apply_strobe(count_hits[31:0], data, strb);
      12'h01C: if (core_up) count_hits[63:32] = apply_strobe(count_hits[63:32], data, strb);
      12'h020: if (core_up) count_lines[31:0] = apply_strobe(count_lines[31:0], data, strb);
      12'h024: if (core_up) count_lines[63:32] = apply_strobe(count_lines[63:32], data, strb);
      12'h028: if (core_up) count_discards = apply_strobe(count_discards, data, strb);
      default: ;
    endcase
  endfunction

  // A write of CTRL or FUSE_DIS taken now, stamped at the next falling edge
  // with the cycle that the taking edge ended
  function automatic void csr_model_taken(input logic [11:0] addr, input logic [31:0] data,
                                          input logic [3:0] strb);
    logic [31:0] value;
    case (addr)
      12'h004: begin
        value = apply_strobe({31'b0, ctrl_written}, data, strb);
        ctrl_written = value[0];
        flush_open = value[1];
        cfg_taken_posts.push_back('{field: FIELD_ENABLE, value: 8'(value[0])});
      end
      12'h008: begin
        value = apply_strobe(32'(fuse_written), data, strb);
        fuse_written = value[FUSE_W-1:0];
        cfg_taken_posts.push_back('{field: FIELD_FUSE, value: 8'(fuse_written)});
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] csr_model_read(input logic [11:0] addr);
    case (addr)
      12'h000: return 32'h4D4F_4301;
      12'h004: return {31'b0, cfg_enable};
      12'h008: return 32'(cfg_fuse_dis);
      12'h010: begin
        snap_lookups = count_lookups[63:32];
        return count_lookups[31:0];
      end
      12'h014: return snap_lookups;
      12'h018: begin
        snap_hits = count_hits[63:32];
        return count_hits[31:0];
      end
      12'h01C: return snap_hits;
      12'h020: begin
        snap_lines = count_lines[63:32];
        return count_lines[31:0];
      end
      12'h024: return snap_lines;
      12'h028: return count_discards;
      default: return 32'h0;
    endcase
  endfunction

  // A counter that read wrong is taken over, so that one fault is reported once
  function automatic void csr_model_adopt(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      12'h010: count_lookups[31:0] = data;
      12'h018: count_hits[31:0] = data;
      12'h020: count_lines[31:0] = data;
      12'h028: count_discards = data;
      default: ;
    endcase
  endfunction

  // A flush clears every valid bit and cancels every block in flight
  function automatic void model_flush();
    inv_t inv;
    inv = '0;
    inv.flush = 1'b1;
    cache.invalidate(inv);
    foreach (pending[k]) pending[k].cancelled = 1'b1;
    if (w1.valid) w1.cancelled = 1'b1;
    if (w2.valid) w2.cancelled = 1'b1;
    if (block_state == OPEN) block_cancelled = 1'b1;
    if (doubt_on && doubt_state == DOUBT_WRITTEN) doubt_old_valid = 1'b0;
  endfunction

  function automatic void axi_model_reset();
    cfg_enable   = 1'b1;
    cfg_fuse_dis = '0;
    ctrl_written = 1'b1;
    flush_open   = 1'b0;
    fuse_written = '0;
    snap_lookups = '0;
    snap_hits    = '0;
    snap_lines   = '0;
  endfunction

  // Payload of an idle channel is noise, which the slave must not take
  initial begin : agent_noise
    forever begin
      @(posedge agent_clk);
      #(drive_delay);
      if (!s_axi_awvalid) s_axi_awaddr = 12'(rand32());
      if (!s_axi_wvalid) begin
        s_axi_wdata = rand32();
        s_axi_wstrb = 4'(rand32());
      end
      if (!s_axi_arvalid) s_axi_araddr = 12'(rand32());
    end
  end

  realtime write_end_time;
  realtime read_end_time;

  task automatic agent_edge();
    @(posedge agent_clk);
  endtask

  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb, input int order, output bit ok);
    bit aw_done;
    bit w_done;
    int waited;
    ok = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    // A request posted as the last write ends goes out at once
    if ($realtime != write_end_time) begin
      agent_edge();
      #(drive_delay);
    end
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = addr;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = data;
      s_axi_wstrb  = strb;
    end
    waited = 0;
    while (!(aw_done && w_done)) begin
      agent_edge();
      if (s_axi_awvalid && smp_awready) aw_done = 1'b1;
      if (s_axi_wvalid && smp_wready) w_done = 1'b1;
      if (aw_done && w_done) begin
        axi_write_open = 1'b1;
        csr_model_taken(addr, data, strb);
      end
      #(drive_delay);
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 12'(rand32());
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = rand32();
      end
      if (order == 1 && aw_done && !w_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strb;
      end
      if (order == 2 && w_done && !aw_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = addr;
      end
      waited++;
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      if (waited > 100) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end

    // Response, with the agent sometimes late to take it
    repeat (rand_range(0, 4)) agent_edge();
    #(drive_delay);
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      agent_edge();
      if (smp_bvalid && s_axi_bready) break;
      waited++;
      if (axi_abort) begin
        #(drive_delay);
        s_axi_bready = 1'b0;
        axi_write_open = 1'b0;
        return;
      end
      if (waited > 200) begin
        fail($sformatf("AXI write to %h got no response", addr));
        #(drive_delay);
        s_axi_bready = 1'b0;
        axi_write_open = 1'b0;
        return;
      end
    end
    axi_write_open = 1'b0;
    if (smp_bresp !== 2'b00) fail($sformatf("AXI write to %h answered %b", addr, smp_bresp));
    csr_model_write(addr, data, strb);
    #(drive_delay);
    s_axi_bready = 1'b0;
    write_end_time = $realtime;
    ok = 1'b1;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    int waited;
    ok = 1'b0;
    data = '0;
    if ($realtime != read_end_time) begin
      agent_edge();
      #(drive_delay);
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    waited = 0;
    forever begin
      agent_edge();
      if (smp_arready) break;
      waited++;
      if (axi_abort || waited > 100) begin
        if (!axi_abort) fail($sformatf("AXI read of %h not accepted", addr));
        #(drive_delay);
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    axi_read_open = 1'b1;
    #(drive_delay);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'(rand32());
    repeat (rand_range(0, 4)) agent_edge();
    #(drive_delay);
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      agent_edge();
      if (smp_rvalid && s_axi_rready) break;
      waited++;
      if (axi_abort || waited > 200) begin
        if (!axi_abort) fail($sformatf("AXI read of %h got no data", addr));
        #(drive_delay);
        s_axi_rready = 1'b0;
        axi_read_open = 1'b0;
        return;
      end
    end
    axi_read_open = 1'b0;
    data = smp_rdata;
    if (smp_rresp !== 2'b00) fail($sformatf("AXI read of %h answered %b", addr, smp_rresp));
    #(drive_delay);
    s_axi_rready = 1'b0;
    read_end_time = $realtime;
    ok = 1'b1;
  endtask

  // Writes and reads run in one agent process each, so that one of each can
  // be outstanding. Callers only post a request, which keeps every call site
  // small.
  int          write_request;
  logic [11:0] write_request_addr;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strb;
  int          write_request_order;
  bit          write_request_ok;
  int          read_request;
  logic [11:0] read_request_addr;
  logic [31:0] read_request_data;
  bit          read_request_ok;

  initial begin : write_agent
    write_request = 0;
    forever begin
      wait (write_request != 0);
      axi_write_body(write_request_addr, write_request_data, write_request_strb,
                     write_request_order, write_request_ok);
      write_request = 0;
    end
  end

  initial begin : read_agent
    logic [31:0] expected;
    read_request = 0;
    forever begin
      wait (read_request != 0);
      axi_read_body(read_request_addr, read_request_data, read_request_ok);
      if (read_request == 2) begin
        expected = csr_model_read(read_request_addr);
        // A line that left W1 while a flush was in flight may have been
        // cancelled first, and then LINES did not count it
        if (read_request_ok && read_request_addr == 12'h020 &&
            expected - read_request_data <= 32'(lines_unsure)) begin
          count_lines[31:0] = read_request_data;
          expected = read_request_data;
          lines_unsure = 0;
        end
        if (read_request_ok && read_request_data !== expected) begin
          fail($sformatf("register %h reads %h, expected %h", read_request_addr,
                         read_request_data, expected));
          csr_model_adopt(read_request_addr, read_request_data);
        end
      end
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, input int order, output bit ok);
    wait (write_request == 0);
    write_request_addr  = addr;
    write_request_data  = data;
    write_request_strb  = strb;
    write_request_order = order;
    write_request       = 1;
    wait (write_request == 0);
    ok = write_request_ok;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    wait (read_request == 0);
    read_request_addr = addr;
    read_request      = 1;
    wait (read_request == 0);
    data = read_request_data;
    ok   = read_request_ok;
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    bit ok;
    axi_write(addr, data, 4'hf, rand_range(0, 2), ok);
  endtask

  task automatic csr_check(input logic [11:0] addr);
    wait (read_request == 0);
    read_request_addr = addr;
    read_request      = 2;
    wait (read_request == 0);
  endtask

  task automatic check_counters();
    csr_check(12'h010);
    csr_check(12'h014);
    csr_check(12'h018);
    csr_check(12'h01C);
    csr_check(12'h020);
    csr_check(12'h024);
    csr_check(12'h028);
  endtask

  // ==========================================================================
  // Clocks, sampling and checks
  // ==========================================================================

  initial begin : clock_core
    clk = 1'b0;
    wait (clocks_go);
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The agent's 400 MHz clock is made here on its own, and rises on a core
  // edge chosen by the start phase.
  initial begin : clock_agent
    agent_clk = 1'b0;
    wait (clocks_go);
    #(period_ns * (1.5 + axi_start_phase));
    forever begin
      agent_clk = 1'b1;
      #(period_ns);
      // A longer high phase moves the agent clock by one core cycle
      if (agent_shift) begin
        agent_shift = 1'b0;
        #(period_ns);
      end
      agent_clk = 1'b0;
      #(period_ns);
    end
  end

  initial begin : driver
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_delay / 2.0);
      -> step;
      #(drive_delay / 2.0);
      drive_inputs();
    end
  end

  always @(negedge clk) begin
    logic [46:0] axi_outputs;
    bit axi_in_reset;
    bit axi_low;
    bit axi_sync1_prev;

    // Register writes taken or answered at the edge that started this cycle
    while (cfg_answer_posts.size() > 0) cfg_close(cfg_answer_posts.pop_front(), cycle - 1, 1'b0);
    while (cfg_taken_posts.size() > 0) begin
      cfg_post_t post;
      post = cfg_taken_posts.pop_front();
      cfg_open(post.field, cycle - 1, post.value, 1'b0);
    end
    cfg_prune();

    // Core side
    if (model_on) check_outputs();
    if (measure_on && rn_valid && rn_ready) measure_ops += longint'(rn_count);
    if (measure_on && exp_rn_valid && exp_out.accept != last_measured) begin
      last_measured = exp_out.accept;
      if (int'(64'(cycle) - exp_out.accept) > worst_latency)
        worst_latency = int'(64'(cycle) - exp_out.accept);
    end
    if (sampling) port_sample();
    if (fill_valid && fill_ready) begin
      if (traffic.fill_queue.size() > 0) void'(traffic.fill_queue.pop_front());
      fill_taken_flag = 1'b1;
    end
    if (lk_valid && lk_ready) begin
      if (traffic.lookup_queue.size() > 0) void'(traffic.lookup_queue.pop_front());
      lookup_taken_flag = 1'b1;
    end
    model_edge();

    // AXI side: the agent's clock rose at the start of this core cycle when it is high now
    smp_awready = s_axi_awready;
    smp_wready  = s_axi_wready;
    smp_bvalid  = s_axi_bvalid;
    smp_bresp   = s_axi_bresp;
    smp_arready = s_axi_arready;
    smp_rvalid  = s_axi_rvalid;
    smp_rdata   = s_axi_rdata;
    smp_rresp   = s_axi_rresp;
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rdata, s_axi_rresp, 6'b0};
    axi_sync1_prev = axi_sync1;
    if (agent_clk) begin
      axi_reset_prev = !axi_sync2;
      axi_sync2 = axi_sync1;
      axi_sync1 = axi_rst_pin_prev;

      // Requests from the first edge that sees the reset low up to the first
      // edge in reset may see the old or the reset values
      if (axi_sync1_prev && !axi_sync1) begin
        cfg_open(FIELD_ENABLE, cycle - 1, 8'h01, 1'b1);
        cfg_open(FIELD_FUSE, cycle - 1, 8'h00, 1'b1);
      end
      if (axi_reset_prev) cfg_close(FIELD_ENABLE, cycle - 1, 1'b1);
    end
    axi_in_reset = !axi_sync2;
    axi_low = axi_in_reset && axi_reset_prev;
    if (axi_check_on) begin
      if (!agent_clk && axi_outputs !== axi_outputs_prev)
        fail("AXI outputs changed on a core edge where the agent clock does not rise");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI handshake output is unknown");
      if (axi_low && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or valid is high while the AXI domain is in reset");
      if (axi_rst_n && axi_rst_pin_prev && !axi_in_reset && !axi_reset_prev) begin
        if (s_axi_bvalid && !axi_write_open) fail("bvalid without an open write");
        if (s_axi_rvalid && !axi_read_open) fail("rvalid without an open read");
        if (agent_clk && bvalid_prev && !bready_prev && !s_axi_bvalid)
          fail("bvalid dropped before it was taken");
        if (agent_clk && rvalid_prev && !rready_prev && !s_axi_rvalid)
          fail("rvalid dropped before it was taken");
      end
    end
    if (agent_clk) begin
      bvalid_prev = s_axi_bvalid;
      bready_prev = s_axi_bready;
      rvalid_prev = s_axi_rvalid;
      rready_prev = s_axi_rready;
    end
    axi_outputs_prev = axi_outputs;
    axi_rst_pin_prev = axi_rst_n;
    if (!axi_sync2 && agent_clk) axi_model_reset();
  end

  initial begin : watchdog
    #1;
    wait (watchdog_limit > 0);
    wait (cycle > watchdog_limit);
    $display("ERROR watchdog: run did not finish in %0d cycles", watchdog_limit);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Fill latency calibration and port sampling
  // ==========================================================================

  // The specification leaves the fill unit's depth open, so the bench measures
  // it once after reset: the first lookup that hits a new block was accepted
  // in the cycle after its line-write register loaded.
  function automatic void port_sample();
    if (fill_valid && fill_ready && fill_end) sampled_fill = cycle;
    if (lk_valid && lk_ready) sampled_lookups.push_back(cycle);
    if (lk_resp_valid) sampled_hits.push_back(lk_hit === 1'b1);
  endfunction

  // ==========================================================================
  // Bench steps
  // ==========================================================================

  // Bench steps run between the clock edge and the drive of the inputs
  task automatic next_cycle(input int count = 1);
    repeat (count) @(step);
  endtask

  function automatic bit pipeline_empty();
    return traffic.lookup_queue.size() == 0 && traffic.fill_queue.size() == 0 && !stage0.valid && !stage1.valid &&
           !stage2.valid && !stage3.valid && !out_reg.valid && !skid.valid && pending.size() == 0 &&
           !w1.valid && !w2.valid && !resp_valid && !fill_valid && !lk_valid;
  endfunction

  int quiet_request;

  task automatic wait_quiet(input int extra = 4);
    wait (quiet_request < 0);
    quiet_request = extra;
    wait (quiet_request < 0);
  endtask

  initial begin : quiet_service
    quiet_request = -1;
    forever begin
      wait (quiet_request >= 0);
      wait_quiet_body(quiet_request);
      quiet_request = -1;
    end
  end

  task automatic wait_quiet_body(input int extra);
    int waited;
    int saved_mode;
    saved_mode = rn_mode;
    if (rn_mode == RN_STALL) rn_mode = RN_RANDOM;
    waited = 0;
    while (!pipeline_empty()) begin
      next_cycle();
      waited++;
      if (waited > 4000) begin
        fail("traffic did not drain");
        break;
      end
    end
    rn_mode = saved_mode;
    next_cycle(extra);
  endtask

  task automatic core_reset(input int length);
    next_cycle();
    rst_n = 1'b0;
    next_cycle(length);
    rst_n = 1'b1;
    probe_reset_values();
    next_cycle(4);
  endtask

  task automatic split_now(input logic [IDX_W-1:0] set, input logic [1:0] way);
    split_request = 1'b1;
    split_request_set = set;
    split_request_way = way;
  endtask

  task automatic icinv_now(input logic [LINE_W-1:0] line);
    icinv_request = 1'b1;
    icinv_request_line = line;
  endtask

  // Groups of a block as the decoders would send them
  function automatic void push_block(input insn_t insns[$], input logic [PC_W-1:0] start,
                                     input int max_group = 8);
    traffic.push_block(insns, start, max_group);
  endfunction

  // One group with explicit flags, for discards and redirects
  function automatic void push_group(input insn_t insns[$], input logic [PC_W-1:0] pc,
                                     input bit start, input bit last);
    traffic.push_group(insns, pc, start, last);
  endfunction

  function automatic void probe(input logic [PC_W-1:0] start, input int exit_offset);
    traffic.probe(start, exit_offset);
  endfunction

  function automatic void remember(input logic [PC_W-1:0] start, input int count);
    traffic.remember(start, count);
  endfunction

  // ==========================================================================
  // Block size
  // ==========================================================================

  function automatic int block_slots(input insn_t insns[$]);
    insn_t copy[];
    fuse_t values[];
    line_image_t image;
    copy = new[insns.size()];
    values = new[insns.size()];
    foreach (copy[k]) begin
      copy[k] = insns[k];
      values[k] = cfg_fuse_dis;
    end
    if (build_line(copy, '0, values, image) != BLOCK_WRITTEN) return 0;
    return int'(image.count);
  endfunction

  // Repeatable start addresses, one set each
  function automatic logic [PC_W-1:0] fixed_start(input int index);
    return {20'h00001, 19'(index * 40503 + 7), 7'(index * 5 + 1)};
  endfunction

  // ==========================================================================
  // Calibration and start of a run
  // ==========================================================================

  task automatic calibrate();
    insn_t insns[$];
    logic [PC_W-1:0] start;
    int first_hit;
    start = 46'h0000_0001_2345;
    insns = {alu(1, 2, 3), alu(4, 5, 6), branch(32'd64)};
    sampling = 1'b1;
    sampled_lookups.delete();
    sampled_hits.delete();
    push_block(insns, start);
    for (int k = 0; k < 40; k++) probe(start, 2);
    next_cycle(60);
    sampling = 1'b0;
    first_hit = -1;
    foreach (sampled_hits[k]) begin
      if (sampled_hits[k] && first_hit < 0) first_hit = k;
    end
    if (first_hit < 1 || first_hit >= sampled_lookups.size()) begin
      fail("calibration: the first block never hit, or hit at once");
      finish_run();
      return;
    end
    fill_latency = int'(sampled_lookups[first_hit] - 1 - sampled_fill);
    $display("fill unit latency to the line-write register: %0d cycles", fill_latency);
    if (fill_latency < 1 || fill_latency > 40) begin
      fail("calibration: implausible fill latency");
      finish_run();
      return;
    end
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    next_cycle(24);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    next_cycle(8);
    axi_check_on = 1'b1;
    calibrate();
    wait_quiet();
    rst_n = 1'b0;
    next_cycle(4);
    model_on = 1'b1;
    next_cycle(6);
    rst_n = 1'b1;
    probe_reset_values();
    next_cycle(4);
  endtask

  // ==========================================================================
  // workload: full lines at one lookup per cycle
  // ==========================================================================

  task automatic make_full_block(output insn_t insns[$]);
    do begin
      random_block(insns, rand_range(8, 14), 35, 0, 0);
    end while (block_slots(insns) != SLOTS);
  endtask

  task automatic run_workload();
    insn_t insns[$];
    probe_t lines[$];
    probe_t entry;
    longint window;
    real rate;
    for (int set = 0; set < 16; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        make_full_block(insns);
        entry.start = random_start(set * 8 + 3);
        entry.exit_offset = 4'(insns.size() - 1);
        push_block(insns, entry.start);
        lines.push_back(entry);
      end
    end
    wait_quiet();

    // Window of lookups at full rate
    measure_ops = 0;
    worst_latency = 0;
    last_measured = '1;
    window = 2000;
    for (int k = 0; k < window; k++) traffic.lookup_queue.push_back(lines[rand_range(0, lines.size() - 1)]);
    next_cycle(5);
    measure_on = 1'b1;
    next_cycle(int'(window));
    measure_on = 1'b0;
    rate = real'(measure_ops) / real'(window);
    $display("FIGURE hit_ops_per_cycle %0.3f", rate);
    $display("FIGURE lookup_latency_cycles %0d", worst_latency);
    if (rate < 7.95) fail("hit rate under eight ops per cycle");
    wait_quiet();
  endtask

  // ==========================================================================
  // random: mixed traffic against the scoreboard
  // ==========================================================================

  task automatic random_fill();
    insn_t insns[$];
    logic [PC_W-1:0] start;
    int set;
    set = chance(70) ? rand_range(0, 31) : rand_range(0, SETS - 1);
    start = random_start(set);
    random_block(insns, chance(10) ? rand_range(9, 18) : rand_range(1, 10), 40, 15, 2);
    push_block(insns, start, rand_range(1, 8));
    remember(start, insns.size());
  endtask

  task automatic random_lookup();
    probe_t entry;
    if (traffic.known.size() > 0 && chance(80)) begin
      // Recent blocks are the likely hits
      if (chance(60) && traffic.known.size() > 12)
        entry = traffic.known[rand_range(traffic.known.size() - 12, traffic.known.size() - 1)];
      else
        entry = traffic.known[rand_range(0, traffic.known.size() - 1)];
      if (chance(5)) entry.exit_offset = 4'(rand32());
      if (chance(5)) entry.start[PC_W-1] = !entry.start[PC_W-1];
    end else begin
      entry.start = random_start(rand_range(0, 15));
      entry.exit_offset = 4'(rand32());
    end
    traffic.lookup_queue.push_back(entry);
  endtask

  task automatic run_random();
    probe_t entry;
    insn_t insns[$];
    rn_mode = RN_RANDOM;
    rn_ready_pct = 70;
    fill_idle_pct = 20;
    lookup_idle_pct = 10;
    for (int k = 0; k < 20000; k++) begin
      if (traffic.fill_queue.size() < 3 && chance(30)) random_fill();
      if (traffic.lookup_queue.size() < 4) random_lookup();
      if (rand_range(0, 999) < 3)
        split_now(7'(chance(70) ? rand_range(0, 31) : rand_range(0, SETS - 1)), 2'(rand32()));
      if (rand_range(0, 999) < 2) begin
        if (traffic.known.size() > 0 && chance(80))
          icinv_now(traffic.known[rand_range(0, traffic.known.size() - 1)].start[PC_W-1:4] +
                    LINE_W'(rand_range(0, 1)));
        else
          icinv_now(LINE_W'(rand32()));
      end
      if (k % 1000 == 999) begin
        rn_ready_pct = rand_range(20, 100);
        fill_idle_pct = rand_range(0, 60);
        lookup_idle_pct = rand_range(0, 40);
      end
      next_cycle();
    end
    wait_quiet();

    // Rename waits for a block that only the fill port can deliver
    for (int round = 0; round < 4; round++) begin
      if (traffic.known.size() > 0) begin
        for (int k = 0; k < 6; k++) traffic.lookup_queue.push_back(traffic.known[rand_range(0, traffic.known.size() - 1)]);
      end
      rn_mode = RN_STALL;
      next_cycle(12);
      random_block(insns, rand_range(3, 12), 40, 0, 0);
      entry.start = random_start(rand_range(0, 15));
      push_block(insns, entry.start, 3);
      remember(entry.start, insns.size());
      while (traffic.fill_queue.size() > 0) next_cycle();
      next_cycle(3 * fill_latency + 6);
      rn_mode = RN_RANDOM;
      probe(entry.start, insns.size() - 1);
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // fusion: rules, disables, positions, discards and redirects
  // ==========================================================================

  task automatic fill_and_probe(input insn_t insns[$], input logic [PC_W-1:0] start,
                                input int max_group = 8);
    push_block(insns, start, max_group);
    wait_quiet(2);
    probe(start, insns.size() - 1);
    wait_quiet(2);
  endtask

  task automatic run_fusion();
    insn_t insns[$];
    insn_t a;
    insn_t b;
    insn_t first[$];
    insn_t second[$];
    logic [PC_W-1:0] start;
    logic [PC_W-1:0] other;
    bit ok;
    rn_mode = RN_READY;

    // Each rule, matching
    fill_and_probe({cmp_reg(1, 2), bcond(4'd3, 32'hffff_e000), alu(3, 1, 2), branch(32'd8)},
                   random_start(1));
    fill_and_probe({cmp_imm(4, 32'd255), bcond(4'd11, 32'd8191), branch(32'd4)}, random_start(2));
    fill_and_probe({adrp(5, 32'h0000_1fff), addi(5, 5, 32'd4095), load(6, 5, 32'd8)},
                   random_start(3));
    fill_and_probe({adrp(7, 32'hffff_e000), addi(7, 7, 32'd0), alu(1, 7, 7)}, random_start(4));
    fill_and_probe({movz(2, 32'h0000_ffff, 2'd0), movk(2, 32'd1023, 2'd1), mov(3, 2)},
                   random_start(5));

    // Near misses of every condition
    for (int k = 0; k < 120; k++) begin
      random_pair(a, b, 90);
      fill_and_probe({alu(rand_range(0, 7), 1, 2), a, b, mov(pick_reg(), pick_reg())},
                     random_start(rand_range(0, SETS - 1)));
    end

    // Each rule disabled, then all
    for (int mask = 1; mask < 8; mask++) begin
      csr_write(12'h008, 32'(mask));
      next_cycle(8);
      fill_and_probe({cmp_reg(1, 2), bcond(4'd1, 32'd16), adrp(3, 32'd5), addi(3, 3, 32'd9),
                      movz(4, 32'd77, 2'd0), movk(4, 32'd5, 2'd1), branch(32'd2)},
                     random_start(rand_range(0, SETS - 1)));
    end
    csr_write(12'h008, 32'hffff_fff8);
    csr_check(12'h008);
    next_cycle(8);

    // A cached line keeps its pairs until a flush
    start = random_start(9);
    insns = {cmp_reg(1, 2), bcond(4'd1, 32'd16), movz(4, 32'd77, 2'd0), movk(4, 32'd5, 2'd1)};
    fill_and_probe(insns, start);
    csr_write(12'h008, 32'h7);
    next_cycle(8);
    probe(start, 3);
    wait_quiet();
    csr_write(12'h004, 32'h3);
    next_cycle(8);
    fill_and_probe(insns, start);
    csr_write(12'h008, 32'h0);
    next_cycle(8);

    // Pairs across group boundaries
    for (int rule = 0; rule < 3; rule++) begin
      case (rule)
        0: begin a = cmp_reg(1, 2); b = bcond(4'd2, 32'd40); end
        1: begin a = adrp(6, 32'd3); b = addi(6, 6, 32'd12); end
        default: begin a = movz(7, 32'd1, 2'd0); b = movk(7, 32'd2, 2'd1); end
      endcase
      for (int split_at = 1; split_at < 8; split_at++) begin
        insns.delete();
        for (int k = 0; k < split_at - 1; k++) insns.push_back(random_single());
        insns.push_back(a);
        first = insns;
        second = {b, alu(1, 2, 3), branch(32'd12)};
        start = random_start(rand_range(0, SETS - 1));
        push_group(first, start, 1'b1, 1'b0);
        push_group(second, start + PC_W'(first.size()), 1'b0, 1'b1);
        wait_quiet(2);
        probe(start, first.size() + second.size() - 1);
        wait_quiet(2);
      end
    end

    // A fused pair in every slot position
    for (int position = 0; position < SLOTS; position++) begin
      insns.delete();
      for (int k = 0; k < position; k++) insns.push_back(alu(k, k + 1, k + 2));
      random_pair(a, b, 0);
      insns.push_back(a);
      insns.push_back(b);
      while (insns.size() < SLOTS + 1) insns.push_back(alu(5, 5, 6));
      fill_and_probe(insns, random_start(rand_range(0, SETS - 1)), rand_range(1, 8));
    end

    // Sixteen instructions in eight pairs, exit offset 15
    insns.delete();
    for (int k = 0; k < SLOTS; k++) begin
      random_pair(a, b, 0);
      insns.push_back(a);
      insns.push_back(b);
    end
    fill_and_probe(insns, random_start(11), 4);

    // Move elimination and its exceptions
    fill_and_probe({mov(1, 2), mov(31, 2), mov(3, 31), mov(4, 5), alu(6, 4, 1), branch(32'd1)},
                   random_start(12));
    a = mov(1, 2);
    a.rm_v = 1'b1;
    b = mov(3, 4);
    b.rn_v = 1'b0;
    insns = {a, b, mov(5, 6), branch(32'd3)};
    insns[2].rd_v = 1'b0;
    fill_and_probe(insns, random_start(13));

    // Producer hints
    fill_and_probe({alu(1, 2, 3), adrp(2, 32'd1), addi(2, 2, 32'd3), alu(3, 1, 2),
                    movz(1, 32'd9, 2'd0), movk(1, 32'd4, 2'd1), cmp_reg(1, 3),
                    bcond(4'd0, 32'd6), store(3, 1, 32'd0), branch(32'd2)},
                   random_start(14));
    a = alu(4, 4, 4);
    a.rd_v = 1'b0;
    fill_and_probe({a, alu(5, 4, 4), alu(4, 5, 4), cmp_reg(4, 5), bcond(4'd2, 32'd2),
                    alu(6, 4, 5), alu(4, 4, 4), alu(7, 4, 6)},
                   random_start(15));

    // Discards: too long, too many slots, non-cacheable
    insns.delete();
    for (int k = 0; k < 17; k++) insns.push_back(cmp_reg(1, 2));
    for (int k = 0; k < 8; k += 2) insns[k] = alu(1, 2, 3);
    fill_and_probe(insns, random_start(16), 8);
    insns.delete();
    for (int k = 0; k < 9; k++) insns.push_back(alu(k, 1, 2));
    fill_and_probe(insns, random_start(17), rand_range(1, 8));
    for (int position = 0; position < 6; position++) begin
      insns = {alu(1, 2, 3), alui(1, 2, 32'd5), load(2, 3, 32'd4), store(1, 2, 32'd8),
               mov(4, 5), branch(32'd6)};
      insns[position].imm = position % 2 == 0 ? 32'h0200_0000 : 32'hfdff_ffff;
      fill_and_probe(insns, random_start(18 + position), rand_range(1, 6));
    end
    insns = {alu(1, 2, 3), alui(1, 2, 32'h01ff_ffff), alui(1, 2, 32'hfe00_0000), branch(32'd6)};
    fill_and_probe(insns, random_start(24));

    // A discarded block then its remaining groups, then a good block
    insns.delete();
    for (int k = 0; k < 9; k++) insns.push_back(alu(k, 1, 2));
    start = random_start(25);
    push_group(insns[0:4], start, 1'b1, 1'b0);
    push_group(insns[5:8], start + 5, 1'b0, 1'b0);
    push_group({alu(1, 1, 1)}, start + 9, 1'b0, 1'b1);
    wait_quiet(2);
    probe(start, 9);
    fill_and_probe({alu(2, 3, 4), branch(32'd2)}, random_start(26));

    // A group that follows no open block, then ones after a discarded block
    // that ended, or that did not end, and so is still dropping
    push_group({alu(1, 2, 3), branch(32'd4)}, random_start(27), 1'b0, 1'b1);
    wait_quiet(2);
    for (int ended = 0; ended < 2; ended++) begin
      insns.delete();
      for (int k = 0; k < 9; k++) insns.push_back(alu(k, 1, 2));
      start = random_start(28);
      push_group(insns[0:4], start, 1'b1, 1'b0);
      push_group(insns[5:8], start + 5, 1'b0, ended == 1);
      push_group({alu(1, 2, 3)}, start + 9, 1'b0, 1'b0);
      push_group({alu(1, 2, 3), branch(32'd4)}, start + 10, 1'b0, 1'b1);
      push_group({alu(4, 5, 6)}, start + 12, 1'b0, 1'b1);
      wait_quiet(2);
      check_counters();
    end

    // A redirect after each group of a block
    for (int cut = 1; cut <= 3; cut++) begin
      random_block(insns, 12, 40, 0, 0);
      start = random_start(28 + cut);
      other = random_start(28 + cut);
      for (int g = 0; g < cut; g++) begin
        first.delete();
        for (int k = 0; k < 4; k++) first.push_back(insns[4 * g + k]);
        push_group(first, start + PC_W'(4 * g), g == 0, 1'b0);
      end
      second = {alu(1, 2, 3), cmp_reg(1, 2), bcond(4'd1, 32'd3)};
      push_group(second, other, 1'b1, 1'b1);
      wait_quiet(2);
      probe(start, 11);
      probe(start, 4 * cut - 1);
      probe(other, 2);
      wait_quiet(2);
    end

    // Random blocks, rules sometimes disabled
    for (int k = 0; k < 150; k++) begin
      if (k % 50 == 25) begin
        csr_write(12'h008, 32'(rand_range(0, 7)));
        next_cycle(8);
      end
      random_block(insns, rand_range(1, 16), 50, 30, 4);
      fill_and_probe(insns, random_start(rand_range(0, SETS - 1)), rand_range(1, 8));
    end
    csr_write(12'h008, 32'h0);
    next_cycle(8);

  endtask

  // ==========================================================================
  // Directed building blocks
  // ==========================================================================

  // A block of count plain instructions at start, written and settled
  task automatic place_block(input logic [PC_W-1:0] start, input int count);
    insn_t insns[$];
    for (int k = 0; k < count - 1; k++) insns.push_back(alu(k % 8, 1, 2));
    insns.push_back(branch(32'(count)));
    push_block(insns, start);
    wait_quiet(2);
  endtask

  // A write register that left reset full would write a line of zeros
  function automatic void probe_reset_values();
    probe('0, 0);
    probe('0, 15);
  endfunction

  // An invalidation while rename holds the pipeline, with the rename stall
  // starting at each cycle of a fill, so that the line waits in assembly,
  // before the line-write register, in it, or in the SRAM write register
  task automatic held_invalidation(input int kind);
    logic [PC_W-1:0] hit_start;
    logic [PC_W-1:0] start;
    logic [LINE_W-1:0] line;
    bit ok;
    for (int offset = 0; offset < fill_latency + 6; offset++) begin
      hit_start = random_start(rand_range(0, SETS - 1));
      place_block(hit_start, 2);
      line = {30'(rand32()), 12'(rand32())};
      start = start_in_line(line - LINE_W'(offset % 2), rand_range(0, 15));
      for (int k = 0; k < 30; k++) probe(hit_start, 1);
      next_cycle(6);
      push_block({alu(1, 2, 3), alu(4, 5, 6), branch(32'd2)}, start, offset % 3 == 0 ? 1 : 8);
      next_cycle(offset);
      rn_mode = RN_STALL;
      next_cycle(3);
      case (kind)
        0: split_now(start[IDX_W-1:0], 2'(rand32()));
        1: icinv_now(line);
        default: axi_write(12'h004, 32'h3, 4'hf, rand_range(0, 2), ok);
      endcase
      next_cycle(4);
      rn_mode = RN_READY;
      wait_quiet(2);
      probe(start, 2);
      probe(hit_start, 1);
      wait_quiet(2);
    end
  endtask

  // Lines to other sets until the next line leaves for the given way
  task automatic steer_victim(input int way);
    int guard;
    guard = 0;
    while (victim != way && guard < 8) begin
      place_block(random_start(100 + guard), 2);
      guard++;
    end
  endtask

  // Every way of every set that holds a block of the given start
  function automatic int copies(input logic [PC_W-1:0] start, input int exit_offset);
    int found;
    found = 0;
    for (int w = 0; w < WAYS; w++) if (cache.way_hits(w, start, 4'(exit_offset))) found++;
    return found;
  endfunction

  // Block of a given set with a tag of its own for each way
  function automatic logic [PC_W-1:0] sweep_start(input int set, input int way);
    return {21'h0A5C3, 16'(way * 4099 + set * 37), 2'(way), 7'(set)};
  endfunction

  // Four blocks to each set in a row, so that every way of every set holds
  // a line. The model must agree before the line is used as a reference.
  task automatic fill_every_way();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++)
        push_group({alu(way, 1, 2), branch(32'(set))}, sweep_start(set, way), 1'b1, 1'b1);
    end
    wait_quiet(2);
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (copies(sweep_start(set, way), 1) != 1)
          fail($sformatf("sweep: block %0d of set %0d is not held exactly once", way, set));
      end
    end
  endtask

  task automatic probe_every_way();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) probe(sweep_start(set, way), 1);
    end
  endtask

  // ==========================================================================
  // split: report against lookups, fills and a block held in two ways
  // ==========================================================================

  task automatic run_split();
    logic [PC_W-1:0] start;
    logic [PC_W-1:0] other;
    logic [PC_W-1:0] neighbour;
    int refills;
    rn_mode = RN_READY;

    // Lookups accepted from s-4 to s+4 around a report in s
    for (int offset = -4; offset <= 4; offset++) begin
      start = random_start(40 + offset + 4);
      neighbour = random_start(41 + offset + 4);
      place_block(start, 4);
      place_block(neighbour, 3);
      for (int k = 0; k < 9; k++) probe(start, 3);
      probe(neighbour, 2);
      next_cycle(4 - offset);
      split_now(start[IDX_W-1:0], 2'(rand32()));
      wait_quiet(2);
      probe(start, 3);
      probe(neighbour, 2);
      wait_quiet(2);
      check_counters();
    end

    // A block in two ways: a write to its way kills a read, the refill
    // takes the next way, and one report clears both
    for (int way = 0; way < WAYS; way++) begin
      start = random_start(50 + way);
      steer_victim(way);
      place_block(start, 5);
      steer_victim(way);
      other = random_start(60 + way);
      push_block({alu(1, 2, 3), branch(32'd1)}, other);
      for (int k = 0; k < 3 * fill_latency + 12; k++) probe(start, 4);
      wait_quiet(2);
      refills = 0;
      while (copies(start, 4) < 2 && refills < 2) begin
        place_block(start, 5);
        refills++;
      end
      if (copies(start, 4) < 2) fail("split: no block in two ways was made");
      probe(start, 4);
      wait_quiet(2);
      split_now(start[IDX_W-1:0], 2'(way + 1));
      next_cycle(1);
      probe(start, 4);
      wait_quiet(2);
      check_counters();
    end

    // Fills in flight to the set: in assembly, before and in the write registers
    for (int delay = 0; delay < fill_latency + 5; delay++) begin
      start = random_start(70);
      other = random_start(71);
      push_block({alu(1, 2, 3), alu(4, 5, 6), branch(32'd2)}, start, 1);
      push_block({alu(1, 2, 3), branch(32'd2)}, other, 1);
      while (traffic.fill_queue.size() > 2) next_cycle();
      next_cycle(delay);
      split_now(start[IDX_W-1:0], 2'd0);
      wait_quiet(2);
      probe(start, 2);
      probe(other, 1);
      wait_quiet(2);
      check_counters();
    end

    // A report while rename holds the pipeline and a line waits to be written
    start = random_start(72);
    place_block(start, 2);
    other = random_start(73);
    probe(start, 1);
    rn_mode = RN_STALL;
    next_cycle(10);
    push_block({alu(1, 2, 3), branch(32'd2)}, other);
    next_cycle(2 * fill_latency + 6);
    split_now(other[IDX_W-1:0], 2'd0);
    next_cycle(6);
    rn_mode = RN_READY;
    wait_quiet(2);
    probe(other, 1);
    wait_quiet(2);

    held_invalidation(0);

    // Every set split in turn, with every way full. The set that differs in
    // index bit 6 keeps its lines until its own turn.
    fill_every_way();
    for (int set = 0; set < SETS; set++) begin
      split_now(7'(set), 2'(set));
      next_cycle(1);
      for (int way = 0; way < WAYS; way++) begin
        probe(sweep_start(set, way), 1);
        probe(sweep_start(set ^ 64, way), 1);
      end
      while (traffic.lookup_queue.size() > 0) next_cycle();
    end
    wait_quiet(2);

    // New lines in each way bring back none of the cleared ones
    for (int way = 0; way < WAYS; way++) place_block(random_start(way * 37 + 5), 3);
    probe_every_way();
    wait_quiet(2);
    check_counters();
  endtask

  // ==========================================================================
  // invalidate: instruction-cache invalidate against fills and the set range
  // ==========================================================================

  function automatic logic [PC_W-1:0] start_in_line(input logic [LINE_W-1:0] line, input int word);
    return {line, 4'(word)};
  endfunction

  task automatic run_invalidate();
    logic [LINE_W-1:0] line;
    logic [PC_W-1:0] start;
    logic [PC_W-1:0] starts[$];
    insn_t insns[$];
    rn_mode = RN_READY;

    // Set range: blocks starting in lines L-2 to L+1, and aliases of them
    for (int round = 0; round < 6; round++) begin
      line = {30'(rand32()), 12'(rand32())};
      if (round == 0) line[2:0] = 3'd0;
      starts.delete();
      for (int delta = -2; delta <= 1; delta++) begin
        starts.push_back(start_in_line(line + LINE_W'(delta), rand_range(0, 15)));
        start = starts[starts.size() - 1];
        start[PC_W-1:IDX_W] = start[PC_W-1:IDX_W] + 1'b1;
        starts.push_back(start);
      end
      foreach (starts[k]) place_block(starts[k], 3);
      icinv_now(line);
      next_cycle(2);
      foreach (starts[k]) probe(starts[k], 2);
      wait_quiet(2);
    end

    // A block in assembly whose start line is L-1, L, L+1 or L-2
    for (int delta = -2; delta <= 1; delta++) begin
      for (int gap = 0; gap < 3; gap++) begin
        line = {30'(rand32()), 12'(rand32())};
        start = start_in_line(line + LINE_W'(delta), rand_range(0, 15));
        insns = {alu(1, 2, 3), alu(2, 3, 4), alu(3, 4, 5), branch(32'd9)};
        push_group(insns[0:1], start, 1'b1, 1'b0);
        while (traffic.fill_queue.size() > 0) next_cycle();
        next_cycle(gap);
        icinv_now(line);
        next_cycle(1 + gap);
        push_group(insns[2:3], start + 2, 1'b0, 1'b1);
        wait_quiet(2);
        probe(start, 3);
        wait_quiet(2);
      end
    end

    // Invalidate from one to many cycles after the last group
    for (int delay = 0; delay < fill_latency + 5; delay++) begin
      line = {30'(rand32()), 12'(rand32())};
      start = start_in_line(line - LINE_W'(delay % 2), rand_range(0, 15));
      push_block({alu(1, 2, 3), branch(32'd2)}, start);
      while (traffic.fill_queue.size() > 0) next_cycle();
      next_cycle(delay);
      icinv_now(line);
      wait_quiet(2);
      probe(start, 1);
      wait_quiet(2);
    end

    // An invalidate in the cycle its block's group is taken, at the first
    // group or at a later one
    for (int round = 0; round < 4; round++) begin
      line = {30'(rand32()), 12'(rand32())};
      start = start_in_line(line - LINE_W'(round % 2), rand_range(0, 15));
      insns = {alu(1, 2, 3), alu(2, 3, 4), branch(32'd2)};
      if (round < 2) begin
        push_group(insns, start, 1'b1, 1'b1);
      end else begin
        push_group(insns[0:0], start, 1'b1, 1'b0);
        while (traffic.fill_queue.size() > 0) next_cycle();
        push_group(insns[1:2], start + 1, 1'b0, 1'b1);
      end
      icinv_now(line);
      wait_quiet(2);
      probe(start, 2);
      wait_quiet(2);
    end

    // A group sent after the invalidate is a new fetch and is cached
    line = {30'(rand32()), 12'(rand32())};
    start = start_in_line(line, 3);
    icinv_now(line);
    next_cycle(1);
    push_block({alu(1, 2, 3), branch(32'd2)}, start);
    wait_quiet(2);
    probe(start, 1);
    wait_quiet(2);

    // An invalidate while rename holds a line in the write registers
    for (int round = 0; round < 2; round++) begin
      line = {30'(rand32()), 12'(rand32())};
      start = random_start(6);
      place_block(start, 2);
      probe(start, 1);
      rn_mode = RN_STALL;
      next_cycle(10);
      push_block({alu(1, 2, 3), branch(32'd2)}, start_in_line(line - LINE_W'(round), 8));
      if (round == 1) push_block({alu(4, 5, 6), branch(32'd2)}, start_in_line(line, 9));
      next_cycle(3 * fill_latency + 6);
      icinv_now(line);
      next_cycle(6);
      rn_mode = RN_READY;
      wait_quiet(2);
      probe(start_in_line(line - LINE_W'(round), 8), 1);
      probe(start_in_line(line, 9), 1);
      wait_quiet(2);
    end

    // Lookups around an invalidate
    for (int offset = -4; offset <= 4; offset++) begin
      line = {30'(rand32()), 12'(rand32())};
      start = start_in_line(line, rand_range(0, 15));
      place_block(start, 4);
      for (int k = 0; k < 9; k++) probe(start, 3);
      next_cycle(4 - offset);
      icinv_now(line + LINE_W'(offset % 2 == 0 ? 0 : 1));
      wait_quiet(2);
    end

    held_invalidation(1);

    // Every way full, then one invalidate for each value of the line's low
    // bits, rising and then falling, so that each group of sixteen sets is
    // first cleared as line L in one pass and as line L-1 in the other
    for (int pass = 0; pass < 2; pass++) begin
      fill_every_way();
      for (int step = 0; step < 8; step++) begin
        int group;
        group = pass == 0 ? step : 7 - step;
        line = {30'(rand32()), 9'(rand32()), 3'(group)};
        icinv_now(line);
        next_cycle(1);
        for (int set = 0; set < SETS; set++) begin
          if (3'(set >> 4) - 3'(group) + 3'd1 <= 3'd2) begin
            for (int way = 0; way < WAYS; way++) probe(sweep_start(set, way), 1);
          end
        end
        while (traffic.lookup_queue.size() > 0) next_cycle();
      end
      wait_quiet(2);
    end
  endtask

  // ==========================================================================
  // collide: fill and lookup to different sets of one way
  // ==========================================================================

  task automatic run_collide();
    logic [PC_W-1:0] start;
    logic [PC_W-1:0] other;
    logic [PC_W-1:0] below;
    int kills_before;
    rn_mode = RN_READY;
    for (int way = 0; way < WAYS; way++) begin
      for (int round = 0; round < 3; round++) begin
        // Round two keeps a second copy in the next way, which still hits
        start = random_start(80 + way);
        steer_victim(way);
        place_block(start, 6);
        if (round == 2) place_block(start, 6);
        steer_victim(way);
        other = random_start(84 + way + round);
        below = random_start(90 + way);
        kills_before = model_kills_seen;
        push_block({alu(1, 2, 3), alu(3, 4, 5), branch(32'd3)}, other);
        for (int k = 0; k < 3 * fill_latency + 12; k++) begin
          probe(start, 5);
          if (round == 1 && k % 3 == 0) probe(below, 2);
        end
        wait_quiet(2);
        if (model_kills_seen == kills_before) fail("collide: no lookup met the line write");
        probe(other, 2);
        probe(start, 5);
        wait_quiet(2);
      end
    end

    // Writes while lookups stream and rename stalls at random
    rn_mode = RN_RANDOM;
    rn_ready_pct = 60;
    for (int k = 0; k < 40; k++) begin
      place_block(random_start(rand_range(0, 7)), rand_range(1, 6));
      for (int j = 0; j < 8; j++) probe(traffic.known.size() > 0 ? traffic.known[rand_range(0, traffic.known.size() - 1)].start :
                                        random_start(1), 0);
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // axi: registers, counters and flush
  // ==========================================================================

  task automatic counters_64bit();
    logic [31:0] data;
    bit ok;
    // Carry from the low word into the snapshot of the high word
    axi_write(12'h010, 32'hffff_fff0, 4'hf, 0, ok);
    axi_write(12'h014, 32'h0000_0005, 4'hf, 1, ok);
    axi_write(12'h018, 32'hffff_fffe, 4'hf, 2, ok);
    axi_write(12'h01C, 32'h0123_4567, 4'hf, 0, ok);
    axi_write(12'h020, 32'h8000_0000, 4'hf, 0, ok);
    axi_write(12'h024, 32'hdead_beef, 4'hf, 0, ok);
    axi_write(12'h028, 32'hffff_fffd, 4'hf, 0, ok);
    next_cycle(8);
    check_counters();
    for (int k = 0; k < 24; k++) probe(traffic.known.size() > 0 ? traffic.known[0].start : 46'h10, 0);
    place_block(fixed_start(3), 2);
    place_block(fixed_start(4), 2);
    push_group({alu(1, 2, 3)}, fixed_start(5), 1'b0, 1'b1);
    push_group({alu(1, 2, 3)}, fixed_start(5), 1'b0, 1'b1);
    push_group({alu(1, 2, 3)}, fixed_start(5), 1'b0, 1'b1);
    push_group({alu(1, 2, 3)}, fixed_start(5), 1'b0, 1'b1);
    wait_quiet(8);
    check_counters();

    // The high word reads the snapshot of the last low read
    csr_check(12'h010);
    axi_write(12'h014, 32'h7777_0000, 4'hf, 0, ok);
    next_cycle(8);
    csr_check(12'h014);
    csr_check(12'h010);
    csr_check(12'h014);

    // Byte strobes
    axi_write(12'h018, 32'haabb_ccdd, 4'b0101, 0, ok);
    axi_write(12'h028, 32'h1122_3344, 4'b1000, 2, ok);
    axi_write(12'h008, 32'h0000_0007, 4'b0000, 1, ok);
    next_cycle(8);
    check_counters();
    csr_check(12'h008);

  endtask

  // A second address or data offered while the first write waits for its
  // other part is not taken until the first write has completed
  task automatic axi_second_part(input logic [11:0] first_addr, input logic [31:0] first_data,
                                 input logic [11:0] second_addr, input logic [31:0] second_data,
                                 input bit data_first);
    bit ok;
    int waited;
    wait (write_request == 0);
    agent_edge();
    #(drive_delay);

    // First part
    if (data_first) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = first_data;
      s_axi_wstrb  = 4'hf;
    end else begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = first_addr;
    end
    waited = 0;
    do begin
      agent_edge();
      waited++;
    end while (!(data_first ? smp_wready : smp_awready) && waited < 10);
    if (waited >= 10) fail("AXI first part of a split write not taken");

    // The same channel again, held for a while
    #(drive_delay);
    if (data_first) s_axi_wdata = second_data;
    else s_axi_awaddr = second_addr;
    for (int k = 0; k < 6; k++) begin
      agent_edge();
      if (data_first ? smp_wready : smp_awready) begin
        if (data_first) fail("AXI data taken while an earlier write waits for its address");
        else fail("AXI address taken while an earlier write waits for its data");
        break;
      end
    end
    #(drive_delay);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    // Other part, then the response
    agent_edge();
    #(drive_delay);
    if (data_first) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = first_addr;
    end else begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = first_data;
      s_axi_wstrb  = 4'hf;
    end
    waited = 0;
    do begin
      agent_edge();
      waited++;
    end while (!(data_first ? smp_awready : smp_wready) && waited < 10);
    axi_write_open = 1'b1;
    csr_model_taken(first_addr, first_data, 4'hf);
    #(drive_delay);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    waited = 0;
    do begin
      agent_edge();
      waited++;
    end while (!smp_bvalid && waited < 40);
    if (waited >= 40) fail("AXI split write got no response");
    axi_write_open = 1'b0;
    csr_model_write(first_addr, first_data, 4'hf);
    #(drive_delay);
    s_axi_bready = 1'b0;
    write_end_time = $realtime;

    // The second write through the agent, then both read back
    axi_write(second_addr, second_data, 4'hf, rand_range(0, 2), ok);
    csr_check(first_addr);
    csr_check(second_addr);
  endtask

  // Accesses back to back at the tightest timing, with bready and rready
  // high and each request offered in the cycle after the last response
  task automatic axi_tight_writes(input logic [11:0] addrs[$], input logic [31:0] values[$]);
    int waited;
    bit aw_done;
    bit w_done;
    wait (write_request == 0);
    agent_edge();
    #(drive_delay);
    s_axi_bready = 1'b1;
    foreach (addrs[k]) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = addrs[k];
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = values[k];
      s_axi_wstrb   = 4'hf;
      aw_done = 1'b0;
      w_done = 1'b0;
      waited = 0;
      while (!(aw_done && w_done) && waited < 20) begin
        agent_edge();
        waited++;
        if (smp_awready) aw_done = 1'b1;
        if (smp_wready) w_done = 1'b1;
        #(drive_delay);
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
      end
      axi_write_open = 1'b1;
      csr_model_taken(addrs[k], values[k], 4'hf);
      waited = 0;
      do begin
        if (waited > 0) #(drive_delay);
        agent_edge();
        waited++;
      end while (!smp_bvalid && waited < 40);
      if (waited >= 40 || !(aw_done && w_done)) fail($sformatf("AXI tight write to %h stalled", addrs[k]));
      axi_write_open = 1'b0;
      csr_model_write(addrs[k], values[k], 4'hf);
      #(drive_delay);
    end
    s_axi_bready = 1'b0;
    write_end_time = $realtime;
  endtask

  task automatic axi_tight_reads(input logic [11:0] addrs[$]);
    int waited;
    logic [31:0] expected;
    wait (read_request == 0);
    agent_edge();
    #(drive_delay);
    s_axi_rready = 1'b1;
    foreach (addrs[k]) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = addrs[k];
      waited = 0;
      do begin
        agent_edge();
        waited++;
      end while (!smp_arready && waited < 20);
      axi_read_open = 1'b1;
      #(drive_delay);
      s_axi_arvalid = 1'b0;
      waited = 0;
      do begin
        if (waited > 0) #(drive_delay);
        agent_edge();
        waited++;
      end while (!smp_rvalid && waited < 40);
      axi_read_open = 1'b0;
      expected = csr_model_read(addrs[k]);
      if (waited >= 40) fail($sformatf("AXI tight read of %h stalled", addrs[k]));
      else if (smp_rdata !== expected) begin
        fail($sformatf("register %h reads %h back to back, expected %h", addrs[k], smp_rdata,
                       expected));
        csr_model_adopt(addrs[k], smp_rdata);
      end
      #(drive_delay);
    end
    s_axi_rready = 1'b0;
    read_end_time = $realtime;
  endtask

  task automatic run_axi_phase();
    logic [31:0] data;
    logic [63:0] written;
    logic [63:0] after;
    bit ok;
    rn_mode = RN_READY;

    // Every register
    csr_check(12'h000);
    csr_check(12'h004);
    csr_check(12'h008);
    check_counters();
    axi_write(12'h000, 32'h1234_5678, 4'hf, 0, ok);
    csr_check(12'h000);
    for (int addr = 12'h00C; addr < 12'h040; addr += 4) begin
      if (addr == 12'h00C || addr >= 12'h02C) begin
        axi_write(12'(addr), 32'hffff_ffff, 4'hf, rand_range(0, 2), ok);
        csr_check(12'(addr));
      end
    end
    axi_write(12'hffc, 32'hffff_ffff, 4'hf, 0, ok);
    csr_check(12'hffc);
    csr_check(12'h800);
    axi_write(12'h008, 32'h5, 4'hf, 1, ok);
    csr_check(12'h008);
    axi_write(12'h008, 32'h2, 4'hf, 2, ok);
    csr_check(12'h008);
    axi_write(12'h008, 32'h0, 4'hf, 0, ok);
    csr_check(12'h008);

    // Enable off: lookups miss and completed lines are dropped
    place_block(fixed_start(1), 3);
    axi_write(12'h004, 32'h0, 4'hf, 0, ok);
    csr_check(12'h004);
    next_cycle(8);
    probe(fixed_start(1), 2);
    place_block(fixed_start(2), 3);
    probe(fixed_start(2), 2);
    wait_quiet(4);
    axi_write(12'h004, 32'h1, 4'hf, 0, ok);
    next_cycle(8);
    csr_check(12'h004);
    probe(fixed_start(1), 2);
    probe(fixed_start(2), 2);
    wait_quiet(4);

    counters_64bit();

    // A write against a stream of increments: the written value wins, so the
    // count ends between the value and the value plus the later lookups
    for (int k = 0; k < 200; k++) probe(fixed_start(7), 0);
    next_cycle(20);
    axi_write(12'h010, 32'h0000_1000, 4'hf, 0, ok);
    axi_write(12'h014, 32'h0000_0000, 4'hf, 0, ok);
    wait_quiet(8);
    axi_read(12'h010, data, ok);
    written = {32'h0, data};
    axi_read(12'h014, data, ok);
    written[63:32] = data;
    if (written < 64'h1000 || written > 64'h1000 + 200)
      fail($sformatf("lookup count %h after a write during increments", written));
    // Take the measured value into the model, then count on
    count_lookups = written;
    for (int k = 0; k < 10; k++) probe(fixed_start(7), 0);
    wait_quiet(8);
    axi_read(12'h010, data, ok);
    after = {32'h0, data};
    if (after[31:0] !== written[31:0] + 32'd10)
      fail($sformatf("lookup count %h after ten more lookups, expected %h", after[31:0],
                     written[31:0] + 32'd10));
    count_lookups = {written[63:32], after[31:0]};
    snap_lookups = written[63:32];

    // Flush: lines and a held line in the write registers are gone after the response
    for (int k = 0; k < 6; k++) place_block(fixed_start(k), 2);
    probe(fixed_start(0), 1);
    rn_mode = RN_STALL;
    next_cycle(8);
    push_block({alu(1, 2, 3), branch(32'd2)}, fixed_start(9));
    next_cycle(2 * fill_latency + 6);
    axi_write(12'h004, 32'h3, 4'hf, rand_range(0, 2), ok);
    rn_mode = RN_READY;
    for (int k = 0; k < 6; k++) probe(fixed_start(k), 1);
    probe(fixed_start(9), 1);
    wait_quiet(4);
    csr_check(12'h004);

    held_invalidation(2);

    // Back to back: a local register right after a counter, both ways
    for (int k = 0; k < 24; k++) begin
      csr_check(12'h010 + 12'(4 * rand_range(0, 6)));
      case (k % 3)
        0: csr_check(12'h000);
        1: csr_check(12'h008);
        default: csr_check(12'h00C);
      endcase
    end
    for (int k = 0; k < 12; k++) begin
      axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
      axi_write(12'h008, 32'(rand_range(0, 7)), 4'hf, rand_range(0, 2), ok);
      csr_check(12'h008);
      csr_check(12'h028);
    end
    csr_write(12'h008, 32'h0);
    next_cycle(8);

    // Back to back at the tightest timing, writes then reads, then both at once
    axi_tight_writes({12'h028, 12'h008, 12'h010, 12'h014, 12'h018, 12'h008, 12'h020, 12'h028,
                      12'h01C, 12'h024},
                     {rand32(), 32'(rand_range(0, 7)), rand32(), rand32(), rand32(),
                      32'(rand_range(0, 7)), rand32(), rand32(), rand32(), rand32()});
    axi_tight_reads({12'h010, 12'h014, 12'h018, 12'h01C, 12'h008, 12'h020, 12'h024, 12'h028,
                     12'h000, 12'h010, 12'h00C, 12'h028});
    fork
      axi_tight_writes({12'h028, 12'h008, 12'h020, 12'h028, 12'h008, 12'h020},
                       {rand32(), 32'(rand_range(0, 7)), rand32(), rand32(), 32'(rand_range(0, 7)),
                        rand32()});
      axi_tight_reads({12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h010, 12'h014});
    join
    axi_tight_reads({12'h028, 12'h008, 12'h020});

    // A second address or data offered while a write waits for its other part
    axi_second_part(12'h028, rand32(), 12'h008, 32'h5, 1'b0);
    axi_second_part(12'h008, 32'h3, 12'h018, rand32(), 1'b1);
    axi_second_part(12'h020, rand32(), 12'h028, rand32(), 1'b0);
    axi_second_part(12'h018, rand32(), 12'h008, 32'h0, 1'b1);
    check_counters();
    next_cycle(8);

    // A read and a write outstanding together, each to another register
    for (int k = 0; k < 16; k++) begin
      fork
        case (k % 4)
          0: axi_write(12'h028, rand32(), 4'hf, rand_range(0, 2), ok);
          1: axi_write(12'h008, 32'(rand_range(0, 7)), 4'hf, rand_range(0, 2), ok);
          2: axi_write(12'h018, rand32(), 4'hf, rand_range(0, 2), ok);
          default: axi_write(12'h024, rand32(), 4'hf, rand_range(0, 2), ok);
        endcase
        begin
          repeat (rand_range(0, 3)) @(posedge agent_clk);
          case (k % 4)
            0: csr_check(12'h010);
            1: csr_check(12'h020);
            2: csr_check(12'h000);
            default: csr_check(12'h028);
          endcase
        end
      join
    end
    next_cycle(8);
    check_counters();
    csr_check(12'h008);
    csr_write(12'h008, 32'h0);
    next_cycle(8);

    // Flush with a quiet pipeline, then lookups in the first cycles after
    for (int k = 0; k < 4; k++) place_block(fixed_start(10 + k), 2);
    axi_write(12'h004, 32'h3, 4'hf, 0, ok);
    for (int k = 0; k < 4; k++) probe(fixed_start(10 + k), 1);
    wait_quiet(4);
    check_counters();
  endtask

  task automatic run_axi();
    run_axi_phase();

    // Again with the agent clock one core cycle later
    axi_check_on = 1'b0;
    axi_rst_n = 1'b0;
    next_cycle(2);
    wait (agent_clk == 1'b0);
    @(posedge clk);
    agent_shift = 1'b1;
    next_cycle(30);
    axi_rst_n = 1'b1;
    next_cycle(8);
    axi_check_on = 1'b1;
    run_axi_phase();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic traffic_step();
    if (traffic.fill_queue.size() < 2 && chance(30)) random_fill();
    if (traffic.lookup_queue.size() < 3) random_lookup();
  endtask

  task automatic axi_reset(input int length);
    axi_abort = 1'b1;
    @(posedge agent_clk);
    #(drive_delay);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
    repeat (length) @(posedge agent_clk);
    #(drive_delay);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // Returns on the agent edge before the first AXI cycle out of reset, so
  // that an access posted now is presented in that first cycle
  task automatic wait_axi_up();
    int guard;
    guard = 0;
    do begin
      @(posedge agent_clk);
      guard++;
    end while (!(axi_rst_n && !axi_sync1) && guard < 40);
  endtask

  task automatic run_reset_alone();
    logic [31:0] data;
    logic [PC_W-1:0] start;
    bit ok;
    rn_mode = RN_RANDOM;
    rn_ready_pct = 70;

    // Core reset alone at the minimum length, mid-traffic, at several offsets
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 40 + round; k++) begin
        traffic_step();
        next_cycle();
      end
      rst_n = 1'b0;
      for (int k = 0; k < 8; k++) begin
        traffic_step();
        next_cycle();
      end
      rst_n = 1'b1;
      probe_reset_values();
      // Traffic in the first cycle after the reset ends
      for (int k = 0; k < 30; k++) begin
        traffic_step();
        next_cycle();
      end
      wait_quiet(4);
      check_counters();
    end

    // Every line is gone after a core reset, and the write registers leave
    // it empty. A block offered through the reset is looked up in the first
    // cycle after it, before its own line can have been written.
    for (int round = 0; round < 2; round++) begin
      fill_every_way();
      start = sweep_start(round * 64 + 17, 0);
      start[PC_W-1] = 1'b1;
      rst_n = 1'b0;
      next_cycle(4);
      push_group({alu(1, 2, 3), alu(2, 3, 4), branch(32'd5)}, start, 1'b1, 1'b1);
      probe(start, 2);
      probe_reset_values();
      next_cycle(5);
      rst_n = 1'b1;
      probe_every_way();
      wait_quiet(2);
      probe(start, 2);
      wait_quiet(2);
      check_counters();
    end

    // Core held in reset: the AXI side answers
    rst_n = 1'b0;
    next_cycle(6);
    csr_check(12'h000);
    check_counters();
    axi_write(12'h010, 32'h55, 4'hf, 0, ok);
    axi_write(12'h028, 32'h66, 4'hf, 0, ok);
    check_counters();
    axi_write(12'h004, 32'h3, 4'hf, 0, ok);
    if (!ok) fail("flush during a core reset did not complete");
    csr_check(12'h004);
    rst_n = 1'b1;
    probe_reset_values();
    next_cycle(6);
    check_counters();

    // AXI reset alone: the core keeps running, configuration returns to reset
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++) place_block(fixed_start(k), 2);
      axi_write(12'h008, 32'h7, 4'hf, 0, ok);
      next_cycle(4);
      fork
        begin
          for (int k = 0; k < 60; k++) begin
            probe(fixed_start(k % 6), 1);
            next_cycle();
          end
        end
        begin
          next_cycle(round * 3);
          axi_reset(8);
        end
      join
      // An access in the first AXI cycle out of reset
      wait_axi_up();
      csr_check(12'h008);
      csr_check(12'h004);
      wait_quiet(4);
      check_counters();
      for (int k = 0; k < 6; k++) probe(fixed_start(k), 1);
      wait_quiet(4);
    end

    // AXI reset during an access
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          if (round % 2 == 0) axi_write(12'h028, 32'h1234, 4'hf, round / 2, ok);
          else axi_read(12'h000, data, ok);
        end
        begin
          repeat (round) @(posedge agent_clk);
          axi_reset(8);
        end
      join
      wait_axi_up();
      csr_check(12'h000);
      // The abandoned write may or may not have landed
      axi_read(12'h028, data, ok);
      if (data !== count_discards && data !== 32'h1234)
        fail($sformatf("DISCARDS reads %h after an abandoned write", data));
      count_discards = data;
    end
  endtask

  task automatic run_reset_together();
    logic [31:0] data;
    bit ok;
    rn_mode = RN_RANDOM;
    rn_ready_pct = 70;

    // Both at the minimum length, mid-traffic
    for (int round = 0; round < 4; round++) begin
      axi_write(12'h008, 32'(round), 4'hf, 0, ok);
      for (int k = 0; k < 50; k++) begin
        traffic_step();
        next_cycle();
      end
      fork
        axi_reset(8);
        begin
          rst_n = 1'b0;
          for (int k = 0; k < 8 + round; k++) begin
            traffic_step();
            next_cycle();
          end
          rst_n = 1'b1;
          probe_reset_values();
        end
      join
      for (int k = 0; k < 30; k++) begin
        traffic_step();
        next_cycle();
      end
      wait_quiet(4);
      check_counters();
      csr_check(12'h008);
    end

    // AXI reset released first, with accesses before the core leaves reset
    rst_n = 1'b0;
    axi_reset(8);
    wait_axi_up();
    csr_check(12'h000);
    axi_write(12'h008, 32'h5, 4'hf, 0, ok);
    csr_check(12'h008);
    check_counters();
    axi_write(12'h004, 32'h3, 4'hf, 0, ok);
    if (!ok) fail("flush with the core in reset did not complete");
    csr_write(12'h008, 32'h0);
    rst_n = 1'b1;
    probe_reset_values();
    // Lookup and fill in the first cycle after the reset ends
    for (int k = 0; k < 6; k++) begin
      probe(fixed_start(1), 1);
    end
    place_block(fixed_start(1), 2);
    probe(fixed_start(1), 1);
    wait_quiet(4);
    check_counters();

  endtask

  task automatic run_reset_crossing();
    logic [31:0] data;
    bit ok;
    int hits;
    int predicted;
    rn_mode = RN_READY;

    // Core reset in each cycle of a flush crossing to the core and back
    for (int offset = 0; offset < 12; offset++) begin
      for (int k = 0; k < 4; k++) place_block(fixed_start(k), 2);
      fork
        axi_write(12'h004, 32'h3, 4'hf, 0, ok);
        begin
          next_cycle(offset);
          rst_n = 1'b0;
          next_cycle(8);
          rst_n = 1'b1;
          probe_reset_values();
        end
      join
      if (!ok) fail($sformatf("flush with a core reset after %0d cycles got no response", offset));
      next_cycle(6);
      for (int k = 0; k < 4; k++) probe(fixed_start(k), 1);
      wait_quiet(4);
      check_counters();
    end

    // Core reset in each cycle of a counter write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_write(12'h018, 32'h0000_abcd, 4'hf, 0, ok);
        begin
          next_cycle(offset);
          rst_n = 1'b0;
          next_cycle(8);
          rst_n = 1'b1;
          probe_reset_values();
        end
      join
      next_cycle(6);
      axi_read(12'h018, data, ok);
      if (data !== 32'h0 && data !== 32'h0000_abcd)
        fail($sformatf("HITS reads %h after a write crossing a core reset", data));
      count_hits[31:0] = data;
      csr_check(12'h010);
    end

    // AXI reset in each cycle of a flush: a flush that reached the core finishes there
    for (int offset = 0; offset < 10; offset++) begin
      for (int k = 0; k < 3; k++) place_block(fixed_start(20 + k), 2);
      fork
        axi_write(12'h004, 32'h3, 4'hf, 0, ok);
        begin
          next_cycle(offset);
          axi_reset(8);
        end
      join
      next_cycle(10);

      // Either every line is gone or none, never a part. The model follows
      // what the design did, since the reset may come before the request
      // reached the core.
      predicted = 0;
      for (int k = 0; k < 3; k++) predicted += copies(fixed_start(20 + k), 1) > 0 ? 1 : 0;
      model_on = 1'b0;
      sampling = 1'b1;
      sampled_hits.delete();
      for (int k = 0; k < 3; k++) probe(fixed_start(20 + k), 1);
      wait_quiet(4);
      sampling = 1'b0;
      hits = 0;
      foreach (sampled_hits[k]) hits += int'(sampled_hits[k]);
      if (hits != predicted) begin
        if (hits == 0 && predicted == 3 && !ok) begin
          model_flush();
          count_hits -= 64'(predicted);
        end else begin
          fail($sformatf("%0d of 3 lines hit after an AXI reset during a flush, model %0d",
                         hits, predicted));
        end
      end
      model_on = 1'b1;
      wait_axi_up();
      csr_check(12'h004);
      check_counters();
    end
  endtask

  // ==========================================================================
  // enable_hold: CTRL.enable written while rename holds the pipeline
  // ==========================================================================

  // A hit waits at rename with rn_ready low, so that the lookups behind it
  // wait in LK0 to LK3 and a completed line waits in the line-write register.
  // CTRL.enable is then written, to 0 or to 0 and back to 1, and the hold is
  // released and a second line completed at offsets from the last request.
  task automatic enable_round(input bit back_on, input int release_at, input int line_at,
                              input int stream, output int span);
    logic [PC_W-1:0] cached;
    logic [PC_W-1:0] held;
    logic [PC_W-1:0] late;
    longint requested;
    cached = random_start(rand_range(0, SETS - 1));
    held   = random_start(rand_range(0, SETS - 1));
    late   = random_start(rand_range(0, SETS - 1));
    place_block(cached, 3);

    rn_mode = RN_STALL;
    for (int k = 0; k < 6; k++) probe(cached, 2);
    next_cycle(7);
    push_block({alu(1, 2, 3), alu(2, 3, 4), branch(32'd2)}, held);
    next_cycle(rand_range(0, 8));
    if (back_on) begin
      csr_write(12'h004, 32'h0);
      next_cycle(rand_range(0, 3));
    end

    requested = cycle;
    fork
      csr_write(12'h004, back_on ? 32'h1 : 32'h0);
      begin
        next_cycle(release_at);
        rn_mode = RN_READY;
        for (int k = 0; k < stream; k++) probe(cached, 2);
      end
      // A second line is sent only once the held one is judged, because the
      // model follows one line in doubt at a time
      begin
        next_cycle(line_at);
        while (traffic.fill_queue.size() > 0 || pending.size() > 0) next_cycle();
        if (!doubt_on) push_block({alu(4, 5, 6), branch(32'd1)}, late);
      end
    join
    span = int'(cfg_last_answered - requested);
    wait_quiet(2);
    if (!back_on) begin
      csr_write(12'h004, 32'h1);
      next_cycle(8);
    end

    // Lookups that show which lines the design kept
    probe(cached, 2);
    probe(held, 2);
    probe(late, 1);
    wait_quiet(2);
    check_counters();
  endtask

  task automatic run_enable_hold();
    int span;
    int limit;
    rn_mode = RN_READY;
    enable_round(1'b0, 40, 60, 0, span);
    limit = span + 6;
    for (int round = 0; round < 48; round++) begin
      enable_round(round % 2 == 1, rand_range(0, limit), rand_range(0, limit),
                   round % 3 == 0 ? 0 : rand_range(4, 24), span);
      if (span + 6 > limit) limit = span + 6;
    end
    $display("enable_hold: %0d lookups and %0d lines sampled inside a window, %0d lookups and %0d lines judged after waiting across one",
             enable_lookups_open, enable_lines_open, enable_lookups_across, enable_lines_held);
    $display("enable_hold: %0d lines in doubt kept and %0d discarded", doubts_kept, doubts_dropped);
    if (enable_lookups_open == 0 || enable_lines_open == 0 || enable_lookups_across == 0 ||
        enable_lines_held == 0 || doubts_kept + doubts_dropped == 0)
      fail("enable_hold: a case of the window was never met");
  endtask

  // ==========================================================================
  // fuse_window: fusion bits written while blocks stream in
  // ==========================================================================

  // Blocks of up to eight instructions in groups of one to three, rich in
  // pairs, so that no reading can need a ninth slot
  task automatic pair_stream(input int blocks, input int first_set, inout probe_t sent[$]);
    insn_t insns[$];
    insn_t a;
    insn_t b;
    probe_t entry;
    for (int n = 0; n < blocks; n++) begin
      insns.delete();
      while (insns.size() < rand_range(2, 7)) begin
        if (chance(60)) begin
          random_pair(a, b, 0);
          insns.push_back(a);
          insns.push_back(b);
        end else begin
          insns.push_back(chance(30) ? mov(pick_reg(), pick_reg()) : random_single());
        end
      end
      if (insns.size() > 7) void'(insns.pop_back());
      insns.push_back(branch(32'(n)));
      entry.start = random_start((first_set + n) % SETS);
      entry.exit_offset = 4'(insns.size() - 1);
      push_block(insns, entry.start, 3);
      sent.push_back(entry);
    end
  endtask

  task automatic run_fuse_window();
    probe_t sent[$];
    int lines;
    int hits;
    rn_mode = RN_READY;
    lines = lines_read_open;
    hits = hits_read_open;
    for (int round = 0; round < 8; round++) begin
      sent.delete();
      pair_stream(40, 16 * round, sent);
      for (int k = 0; k < 8; k++) begin
        next_cycle(rand_range(1, 12));
        csr_write(12'h008, 32'(rand_range(0, 7)));
      end
      wait_quiet(2);
      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
      foreach (sent[k]) probe(sent[k].start, sent[k].exit_offset);
      wait_quiet(2);
      check_counters();
    end
    csr_write(12'h008, 32'h0);
    next_cycle(8);
    $display("fuse_window: %0d lines formed with several readings, %0d hits on them, %0d narrowed",
             lines_read_open - lines, hits_read_open - hits, hits_narrowed);
    if (lines_read_open == lines || hits_read_open == hits || hits_narrowed == 0)
      fail("fuse_window: no line was formed inside a write window and hit");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":       run_workload();
      "random":         run_random();
      "fusion":         run_fusion();
      "split":          run_split();
      "invalidate":     run_invalidate();
      "collide":        run_collide();
      "axi":            run_axi();
      "reset_alone":    run_reset_alone();
      "reset_together": run_reset_together();
      "reset_crossing": run_reset_crossing();
      "enable_hold":    run_enable_hold();
      "fuse_window":    run_fuse_window();
      default:          fail($sformatf("unknown test %s", name));
    endcase
    rn_mode = RN_READY;
    wait_quiet(8);
    check_counters();
  endtask

  initial begin : main
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    drive_delay = period_ns * 0.2;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    rng = new(seed);
    traffic = new(rng);
    axi_start_phase = seed % 2;
    trace = $test$plusargs("trace");
    if ($value$plusargs("phase=%d", axi_start_phase)) begin end

    errors          = 0;
    cycle           = 0;
    watchdog_limit  = 0;
    model_on        = 1'b0;
    measure_on      = 1'b0;
    sampling     = 1'b0;
    fill_latency    = 4;
    core_sync1      = 1'b0;
    core_sync2      = 1'b0;
    axi_sync1       = 1'b0;
    axi_sync2       = 1'b0;
    axi_reset_prev  = 1'b1;
    axi_rst_pin_prev = 1'b0;
    axi_check_on    = 1'b0;
    axi_write_open  = 1'b0;
    axi_read_open   = 1'b0;
    axi_abort       = 1'b0;
    agent_shift     = 1'b0;
    write_end_time  = -1.0;
    read_end_time   = -1.0;
    model_hits_seen = 0;
    model_misses_seen = 0;
    model_kills_seen = 0;
    enable_lookups_open = 0;
    enable_lookups_across = 0;
    enable_lines_open = 0;
    enable_lines_held = 0;
    doubts_kept     = 0;
    doubts_dropped  = 0;
    lines_read_open = 0;
    hits_read_open  = 0;
    hits_narrowed   = 0;
    last_reading    = 0;
    cfg_base[FIELD_ENABLE] = 8'h01;
    cfg_base[FIELD_FUSE]   = 8'h00;
    cfg_last_answered = 0;
    cache = new();
    model_clear();
    axi_model_reset();
    exp_ready_low   = 1'b0;
    exp_ready_free  = 1'b1;

    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    axi_phase     = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    fill_valid    = 1'b0;
    fill_start    = 1'b0;
    fill_end      = 1'b0;
    fill_pc       = '0;
    fill_count    = '0;
    fill_insn     = '0;
    lk_valid      = 1'b0;
    lk_start      = '0;
    lk_exit       = '0;
    rn_ready      = 1'b1;
    split_valid   = 1'b0;
    split_set     = '0;
    split_way     = '0;
    icinv_valid   = 1'b0;
    icinv_line    = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    split_request = 1'b0;
    icinv_request = 1'b0;
    fill_idle_pct = 0;
    lookup_idle_pct = 0;
    rn_mode       = RN_READY;
    rn_ready_pct  = 100;

    fill_taken_flag = 1'b0;
    lookup_taken_flag = 1'b0;
    watchdog_limit = 60000;
    clocks_go = 1'b1;
    start_run();
    run_test(test_name);

    // A second test after both resets, so that the sign-off list of runs
    // keeps its length
    if ($value$plusargs("then=%s", then_name)) begin
      watchdog_limit = cycle + 60000;
      start_run();
      run_test(then_name);
    end
    $display("%0d cycles, %0d hits and %0d misses checked, %0d lookups met a line write",
             cycle, model_hits_seen, model_misses_seen, model_kills_seen);
    finish_run();
  end

endmodule
