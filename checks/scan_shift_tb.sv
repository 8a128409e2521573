// ----------------------------------------------------------------------------
// scan_shift_tb.sv: pattern through every scan chain
// ----------------------------------------------------------------------------

module scan_shift_tb;

  parameter int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 20;

  // ==========================================================================
  // Clock at the shift period
  // ==========================================================================

  int  period_ps = 10000;
  bit  clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    forever #(period_ps / 2) clk = !clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_path;
  string             response_path;
  int                cycles;
  int                response;

  // Both ends move in the low phase, where a lockup latch at the end of a
  // chain is open, so every chain shows its flop count as its delay
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("response=%s", response_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +stimulus, +response and +cycles are needed");
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    response = $fopen(response_path, "w");

    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period_ps * 3 / 4);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(response);
    $display("SCAN_SHIFT DONE");
    $finish;
  end

endmodule
