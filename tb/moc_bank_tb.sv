// ----------------------------------------------------------------------------
// moc_bank_tb.sv: self-checking testbench of the way bank
// ----------------------------------------------------------------------------

module moc_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import moc_pkg::*;
  import moc_ref_pkg::*;

  typedef logic [SLOTS*SLOT_W-1:0] line_t;
  typedef logic [SLOTS*OP_W-1:0]   ops_t;

  // ==========================================================================
  // Run options
  // ==========================================================================

  localparam int MAX_ERRORS      = 20;
  localparam int WATCHDOG_CYCLES = 200000;

  real    period_ns;
  real    drive_delay;
  string  test_name;
  int     seed;
  int     errors;
  longint cycle;

  // As in the top, the write line changes only with a write and the scan
  // inputs stay low, so that the workload's activity is the top's
  bit     quiet_inputs;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic             clk;
  logic             rst_n;
  logic             rd_valid;
  logic [IDX_W-1:0] rd_set;
  logic             rd_hold;
  logic             wr_valid;
  logic [IDX_W-1:0] wr_set;
  line_t            wr_line;
  logic             scan_en;
  logic [7:0]       scan_in;
  wire              op_valid;
  wire  ops_t       op_data;
  wire  [7:0]       scan_out;

  moc_bank dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_valid (rd_valid),
    .rd_set   (rd_set),
    .rd_hold  (rd_hold),
    .wr_valid (wr_valid),
    .wr_set   (wr_set),
    .wr_line  (wr_line),
    .op_valid (op_valid),
    .op_data  (op_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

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
  // Cycle model of the bank ports
  // ==========================================================================

  // Slot SRAM contents as written, and whether a line is known
  line_t            mem       [SETS];
  bit               mem_known [SETS];

  // LK1 and W2 input registers
  bit               lk1_valid_m;
  logic [IDX_W-1:0] lk1_set_m;
  bit               w2_valid_m;
  logic [IDX_W-1:0] w2_set_m;
  line_t            w2_line_m;

  // SRAM cycle done, read data held by the SRAMs
  bit               lk2_valid_m;
  bit               lk2_lost_m;
  line_t            rdata_m;
  bit               rdata_known;

  // LK3 output register
  bit               op_valid_m;
  bit               op_lost_m;
  ops_t             op_data_m;
  bit               op_data_known;

  // Checks start once a reset edge has acted
  bit               checking;
  bit               held_last;
  logic             op_valid_last;
  ops_t             op_data_last;

  // Scenario counts, each must be reached
  int               reads_seen;
  int               data_checked;
  int               lost_reads;
  int               hold_lk1;
  int               hold_lk2;
  int               hold_out;
  int               hold_w2;
  int               hold_write_cycle;
  int               reset_in_flight;
  int               write_then_read;

  function automatic void model_clear_memory();
    for (int set = 0; set < SETS; set++) mem_known[set] = 1'b0;
    rdata_known   = 1'b0;
    op_data_known = 1'b0;
    checking      = 1'b0;
    held_last     = 1'b0;
  endfunction

  // One rising edge with the inputs now on the ports
  function automatic void model_edge();
    if (!rst_n) begin
      // A write or read in the reset cycle may or may not take place
      if (w2_valid_m) mem_known[w2_set_m] = 1'b0;
      rdata_known   = 1'b0;
      op_data_known = 1'b0;
      lk1_valid_m   = 1'b0;
      w2_valid_m    = 1'b0;
      lk2_valid_m   = 1'b0;
      lk2_lost_m    = 1'b0;
      op_valid_m    = 1'b0;
      op_lost_m     = 1'b0;
      checking      = 1'b1;
      return;
    end

    if (rd_hold) return;

    // Output register
    op_valid_m    = lk2_valid_m;
    op_lost_m     = lk2_lost_m;
    op_data_m     = unpack_line(rdata_m);
    op_data_known = rdata_known && !lk2_lost_m;

    // SRAM cycle. A write takes it and the SRAMs keep the last read data. A
    // read that meets the write is lost, so op_valid stays low for it.
    lk2_valid_m = lk1_valid_m && !w2_valid_m;
    lk2_lost_m  = lk1_valid_m && w2_valid_m;
    if (w2_valid_m) begin
      mem[w2_set_m]       = w2_line_m;
      mem_known[w2_set_m] = 1'b1;
    end else if (lk1_valid_m) begin
      rdata_m     = mem[lk1_set_m];
      rdata_known = mem_known[lk1_set_m];
    end

    // Input registers
    if (rd_valid && w2_valid_m && !wr_valid && rd_set == w2_set_m) write_then_read++;
    lk1_valid_m = rd_valid;
    lk1_set_m   = rd_set;
    w2_valid_m  = wr_valid;
    w2_set_m    = wr_set;
    w2_line_m   = wr_line;
  endfunction

  function automatic void count_scenarios();
    if (!rst_n) begin
      if (lk1_valid_m || lk2_valid_m || op_valid_m || w2_valid_m) reset_in_flight++;
      return;
    end
    if (rd_hold) begin
      if (lk1_valid_m)                hold_lk1++;
      if (lk2_valid_m)                hold_lk2++;
      if (op_valid_m)                 hold_out++;
      if (w2_valid_m)                 hold_w2++;
      if (w2_valid_m && lk1_valid_m)  hold_write_cycle++;
    end else if (lk1_valid_m && w2_valid_m) begin
      lost_reads++;
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // scan_out is 0 in the RTL but carries the chains in the stitched netlist,
  // on which the workload also runs, so it is not judged here
  function automatic void check_outputs();
    if (!checking) return;

    if (op_valid !== op_valid_m)
      fail($sformatf("op_valid %b, expected %b%s", op_valid, op_valid_m,
                     op_lost_m ? " for a read whose SRAM cycle was taken by a write" : ""));
    if (op_valid_m) reads_seen++;

    if (op_data_known) begin
      data_checked++;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (op_data[slot*OP_W +: OP_W] !== op_data_m[slot*OP_W +: OP_W])
          fail($sformatf("op %0d %024h, expected %024h (op_valid %b)", slot,
                         op_data[slot*OP_W +: OP_W], op_data_m[slot*OP_W +: OP_W], op_valid_m));
      end
    end

    // A held cycle keeps every output, known to the model or not
    if (held_last) begin
      if (op_valid !== op_valid_last) fail("op_valid changed in a held cycle");
      if (op_data !== op_data_last)   fail("op_data changed in a held cycle");
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Slots biased towards the pair kinds and the zero slot
  function automatic logic [SLOT_W-1:0] random_slot();
    slot_t slot;
    slot = slot_t'({$urandom, $urandom});
    case ($urandom_range(7))
      0:       slot = '0;
      1:       begin slot.pair = 1'b1; slot.cls = CLS_CMP;  end
      2:       begin slot.pair = 1'b1; slot.cls = CLS_ADRP; end
      3:       begin slot.pair = 1'b1; slot.cls = CLS_MOVZ; end
      4:       slot.pair = 1'b0;
      default: ;
    endcase
    return slot;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int slot = 0; slot < SLOTS; slot++) line[slot*SLOT_W +: SLOT_W] = random_slot();
    return line;
  endfunction

  // One cycle: check what the last edge gave, drive, predict the next edge
  task automatic step(input bit reset, input bit hold, input bit read, input int read_set,
                      input bit write, input int write_set);
    check_outputs();
    op_valid_last = op_valid;
    op_data_last  = op_data;

    rst_n    = !reset;
    rd_hold  = hold;
    rd_valid = read;
    rd_set   = IDX_W'(read ? read_set : $urandom);
    wr_valid = write;
    wr_set   = IDX_W'(write ? write_set : $urandom);
    wr_line  = (quiet_inputs && !write) ? wr_line : random_line();
    scan_in  = quiet_inputs ? 8'h00 : 8'($urandom);

    held_last = !reset && hold && checking;
    count_scenarios();
    model_edge();

    @(posedge clk);
    #(drive_delay);
    cycle++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(0, 0, 0, 0, 0, 0);
  endtask

  task automatic reset_cycles(input int cycles);
    repeat (cycles) step(1, $urandom_range(1), $urandom_range(1), $urandom, $urandom_range(1), $urandom);
  endtask

  // Writes every set once, so that every read has known data
  task automatic write_all_sets();
    for (int set = 0; set < SETS; set++) step(0, 0, 0, 0, 1, set);
    idle(2);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Read and write at every distance, to the same set and another set
  task automatic run_write_read_order();
    for (int distance = -2; distance <= 3; distance++) begin
      for (int same = 0; same < 2; same++) begin
        int write_set;
        int read_set;
        write_set = $urandom_range(SETS - 1);
        read_set  = same ? write_set : (write_set + 1 + $urandom_range(SETS - 2)) % SETS;
        for (int offset = -2; offset <= 3; offset++) begin
          step(0, 0, offset == distance, read_set, offset == 0, write_set);
        end
        idle(4);
      end
    end

    // Back-to-back streams on one set and on alternate sets
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int index = 0; index < 12; index++) begin
        int set;
        set = (pattern < 2) ? 9 : 9 + index % 3;
        step(0, 0, pattern != 1 || index % 2 == 1, set, pattern != 0 && index % 2 == 0, set);
      end
      idle(4);
    end
  endtask

  // Hold at each position of a read and of a write, for one to three cycles.
  // Held inputs are ignored, so a read or write that meets the hold is offered
  // again in the first free cycle, as the top's registers do.
  task automatic run_hold_positions();
    for (int position = 0; position <= 4; position++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int with_write = 0; with_write < 3; with_write++) begin
          int set;
          int read_taken;
          int write_taken;
          set         = $urandom_range(SETS - 1);
          read_taken  = (position == 0) ? length : 0;
          write_taken = with_write - 1;
          if (write_taken >= position && write_taken < position + length) write_taken = position + length;
          for (int offset = 0; offset < 8 + length; offset++) begin
            bit hold;
            bit read;
            bit write;
            hold  = offset >= position && offset < position + length;
            read  = offset <= read_taken || hold;
            write = with_write > 0 && offset >= with_write - 1 && offset <= write_taken;
            step(0, hold, read, (offset <= read_taken) ? set : $urandom, write, set);
          end
          idle(3);
        end
      end
    end

    // A read offered only in held cycles is never taken
    for (int length = 1; length <= 3; length++) begin
      step(0, 0, 0, 0, 0, 0);
      repeat (length) step(0, 1, 1, $urandom, 1, $urandom);
      idle(5);
    end

    // Hold in the write cycle, then a read of that set
    for (int length = 1; length <= 3; length++) begin
      int set;
      set = $urandom_range(SETS - 1);
      step(0, 0, 1, set, 1, set);
      repeat (length) step(0, 1, 0, 0, 0, 0);
      step(0, 0, 1, set, 0, 0);
      idle(4);
    end
  endtask

  // Reset at every position of a read and a write in flight, with and without hold
  task automatic run_reset_positions();
    for (int position = 0; position <= 4; position++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int offset = 0; offset < position; offset++) begin
          step(0, offset == 1 && length == 2, 1, $urandom, offset < 2, $urandom);
        end
        reset_cycles(length);
        for (int set = 0; set < 6; set++) step(0, 0, 1, $urandom, 0, 0);
        idle(4);
      end
    end
    write_all_sets();
  endtask

  task automatic run_directed();
    write_all_sets();
    for (int set = 0; set < 16; set++) step(0, 0, 1, set, 0, 0);
    idle(4);
    run_write_read_order();
    run_hold_positions();
    run_reset_positions();
    for (int set = 0; set < SETS; set++) step(0, 0, 1, set, 0, 0);
    idle(4);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // Phases of mixed rates over small and full set ranges
  task automatic run_random(input int hold_bias);
    write_all_sets();
    for (int phase = 0; phase < 40; phase++) begin
      int read_pct;
      int write_pct;
      int hold_pct;
      int sets;
      int base;
      read_pct  = $urandom_range(100);
      write_pct = $urandom_range(60);
      hold_pct  = hold_bias + $urandom_range(40);
      case ($urandom_range(2))
        0:       sets = 2;
        1:       sets = 8;
        default: sets = SETS;
      endcase
      base = $urandom_range(SETS - 1);

      for (int index = 0; index < 400; index++) begin
        if ($urandom_range(999) < 2) begin
          reset_cycles($urandom_range(1, 8));
        end else begin
          step(0, $urandom_range(99) < hold_pct,
               $urandom_range(99) < read_pct, (base + $urandom_range(sets - 1)) % SETS,
               $urandom_range(99) < write_pct, (base + $urandom_range(sets - 1)) % SETS);
        end
      end
    end
    idle(4);
  endtask

  // Traffic of the top's workload: a read in every cycle, as each lookup
  // reads all four ways, a line write now and then, rare holds and resets
  task automatic run_workload();
    write_all_sets();
    quiet_inputs = 1'b1;
    for (int index = 0; index < 4000; index++) begin
      if ($urandom_range(999) < 1) begin
        reset_cycles($urandom_range(1, 4));
        write_all_sets();
      end else begin
        step(0, $urandom_range(99) < 2, 1'b1, $urandom_range(SETS - 1),
             $urandom_range(99) < 4, $urandom_range(SETS - 1));
      end
    end
    idle(4);
  endtask

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin : clock
    clk = 1'b0;
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : watchdog
    #(period_ns);
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog: run did not finish in %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic void require(input string name, input int count);
    if (count == 0) fail($sformatf("scenario not reached: %s", name));
  endfunction

  initial begin : main
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    drive_delay = period_ns * 0.2;
    test_name = "directed";
    if ($value$plusargs("test=%s", test_name)) begin end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));

    errors           = 0;
    cycle            = 0;
    quiet_inputs     = 1'b0;
    reads_seen       = 0;
    data_checked     = 0;
    lost_reads       = 0;
    hold_lk1         = 0;
    hold_lk2         = 0;
    hold_out         = 0;
    hold_w2          = 0;
    hold_write_cycle = 0;
    reset_in_flight  = 0;
    write_then_read  = 0;
    model_clear_memory();

    rst_n    = 1'b0;
    rd_valid = 1'b0;
    rd_set   = '0;
    rd_hold  = 1'b0;
    wr_valid = 1'b0;
    wr_set   = '0;
    wr_line  = '0;
    scan_en  = 1'b0;
    scan_in  = 8'h00;

    @(posedge clk);
    #(drive_delay);
    reset_cycles(8);

    case (test_name)
      "directed": run_directed();
      "random":   run_random(0);
      "hold":     run_random(40);
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    require("read delivered",         reads_seen);
    require("op_data compared",       data_checked);
    require("read lost to a write",   lost_reads);
    require("hold with LK1 full",     hold_lk1);
    require("hold with a read in the SRAM stage", hold_lk2);
    require("hold with op_valid",     hold_out);
    require("hold with W2 full",      hold_w2);
    require("hold on a write and a read", hold_write_cycle);
    require("reset with traffic in flight", reset_in_flight);
    require("read of the set just written", write_then_read);

    $display("%0d cycles, %0d reads delivered, %0d op groups compared, %0d reads lost to a write",
             cycle, reads_seen, data_checked, lost_reads);
    finish_run();
  end

endmodule
