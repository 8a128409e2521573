// ----------------------------------------------------------------------------
// moc_fill_hint.sv: producer-slot hints of one source per slot
// ----------------------------------------------------------------------------

module moc_fill_hint
  import moc_pkg::*;
(
  input  logic [SLOTS-1:0][4:0] dest,
  input  logic [SLOTS-1:0]      dest_valid,
  input  logic [SLOTS-1:0][4:0] source,
  input  logic [SLOTS-1:0]      source_valid,
  output logic [SLOTS-1:0][3:0] hint
);

  // Latest earlier writer wins
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      hint[j] = 4'b0000;
      for (int k = 0; k < j; k++) begin
        if (source_valid[j] && dest_valid[k] && dest[k] == source[j]) begin
          hint[j] = {1'b1, 3'(k)};
        end
      end
    end
  end

endmodule
