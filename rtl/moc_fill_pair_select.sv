// ----------------------------------------------------------------------------
// moc_fill_pair_select.sv: greedy pair selection by parallel prefix
// ----------------------------------------------------------------------------

module moc_fill_pair_select
  import moc_pkg::*;
(
  input  logic [SLOTS-1:0] match,
  input  logic             first_taken,
  output logic [SLOTS-1:0] taken
);

  localparam int LEVELS = $clog2(SLOTS);

  // Each pair position maps "the previous pair was taken" to its own taken
  // bit: a match inverts it, no match forces it low. A map is kept as
  // {fixed, value}, giving value when fixed and input ^ value otherwise, so
  // maps compose in a prefix tree instead of a serial chain.
  logic [SLOTS-1:0] fixed [LEVELS+1];
  logic [SLOTS-1:0] value [LEVELS+1];

  assign fixed[0] = ~match;
  assign value[0] = match;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < SLOTS; i++) begin : g_position
      if (i >= (1 << level)) begin : g_join
        assign fixed[level+1][i] = fixed[level][i] | fixed[level][i-(1<<level)];
        assign value[level+1][i] = fixed[level][i] ? value[level][i]
                                                   : value[level][i] ^ value[level][i-(1<<level)];
      end else begin : g_pass
        assign fixed[level+1][i] = fixed[level][i];
        assign value[level+1][i] = value[level][i];
      end
    end
  end

  // Apply to the carry from the previous group
  for (genvar i = 0; i < SLOTS; i++) begin : g_taken
    assign taken[i] = fixed[LEVELS][i] ? value[LEVELS][i] : value[LEVELS][i] ^ first_taken;
  end

endmodule
