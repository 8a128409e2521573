// ----------------------------------------------------------------------------
// moc_fill_compact.sv: slot compaction by prefix count
// ----------------------------------------------------------------------------

module moc_fill_compact #(
  parameter int WIDTH   = 56,
  parameter int INPUTS  = 9,
  parameter int OUTPUTS = 8,
  parameter int COUNT_W = $clog2(INPUTS + 1)
) (
  input  logic [INPUTS-1:0]             keep,
  input  logic [INPUTS-1:0][WIDTH-1:0]  data_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] data_out,
  output logic [COUNT_W-1:0]            count
);

  // Place of each kept input
  logic [INPUTS-1:0][COUNT_W-1:0] place;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      place[i] = '0;
      for (int k = 0; k < i; k++) begin
        place[i] = place[i] + COUNT_W'(keep[k]);
      end
    end
  end

  assign count = place[INPUTS-1] + COUNT_W'(keep[INPUTS-1]);

  // One select per output, zero where nothing lands
  always_comb begin
    for (int j = 0; j < OUTPUTS; j++) begin
      data_out[j] = '0;
      for (int i = j; i < INPUTS; i++) begin
        if (keep[i] && place[i] == COUNT_W'(j)) begin
          data_out[j] = data_out[j] | data_in[i];
        end
      end
    end
  end

endmodule
