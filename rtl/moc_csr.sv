// ----------------------------------------------------------------------------
// moc_csr.sv: AXI4-Lite registers and event counters
// ----------------------------------------------------------------------------

module moc_csr (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n_sync,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rready,

  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_fill_line,
  input  logic        ev_fill_discard,
  input  logic        flush_done,

  output logic        cfg_enable,
  output logic [2:0]  cfg_fuse_dis,
  output logic        flush_req
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4D4F_4301;

  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CTRL       = 10'd1;
  localparam logic [9:0] WORD_FUSE_DIS   = 10'd2;
  localparam logic [9:0] WORD_LOOKUPS_LO = 10'd4;
  localparam logic [9:0] WORD_LOOKUPS_HI = 10'd5;
  localparam logic [9:0] WORD_HITS_LO    = 10'd6;
  localparam logic [9:0] WORD_HITS_HI    = 10'd7;
  localparam logic [9:0] WORD_LINES_LO   = 10'd8;
  localparam logic [9:0] WORD_LINES_HI   = 10'd9;
  localparam logic [9:0] WORD_DISCARDS   = 10'd10;

  function automatic logic is_counter(input logic [9:0] word);
    is_counter = (word >= WORD_LOOKUPS_LO) && (word <= WORD_DISCARDS);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    for (int lane = 0; lane < 4; lane++)
      merge[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
  endfunction

  // ==========================================================================
  // AXI write address and data
  // ==========================================================================

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;

  logic        wr_req;
  logic        wr_ack;
  logic        wr_is_flush;
  logic        write_start;
  logic        write_remote;
  logic        flush_write;

  assign s_axi_awready = axi_rst_n_sync && !aw_full;
  assign s_axi_wready  = axi_rst_n_sync && !w_full;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_sync) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready)
        aw_full <= 1'b1;
      else if (write_start && !write_remote)
        aw_full <= 1'b0;
      else if (wr_req && wr_ack)
        aw_full <= 1'b0;

      if (s_axi_wvalid && s_axi_wready)
        w_full <= 1'b1;
      else if (write_start && !write_remote)
        w_full <= 1'b0;
      else if (wr_req && wr_ack)
        w_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready)
      aw_word <= s_axi_awaddr[11:2];
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // AXI write execution
  // ==========================================================================

  logic       enable_q;
  logic [2:0] fuse_dis_q;

  logic flush_busy;

  // A new core request waits until the previous one has finished in the core
  assign write_start  = aw_full && w_full && !b_valid && !wr_req && !wr_ack && !flush_busy;
  assign flush_write  = (aw_word == WORD_CTRL) && w_strb[0] && w_data[1];
  assign write_remote = flush_write || is_counter(aw_word);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_sync) begin
      enable_q    <= 1'b1;
      fuse_dis_q  <= 3'b000;
      b_valid     <= 1'b0;
      wr_req      <= 1'b0;
      wr_is_flush <= 1'b0;
    end else begin
      if (write_start && (aw_word == WORD_CTRL) && w_strb[0])
        enable_q <= w_data[0];
      if (write_start && (aw_word == WORD_FUSE_DIS) && w_strb[0])
        fuse_dis_q <= w_data[2:0];

      if (write_start && write_remote) begin
        wr_req      <= 1'b1;
        wr_is_flush <= flush_write;
      end else if (wr_req && wr_ack) begin
        wr_req      <= 1'b0;
        wr_is_flush <= 1'b0;
      end

      if ((write_start && !write_remote) || (wr_req && wr_ack))
        b_valid <= 1'b1;
      else if (s_axi_bready)
        b_valid <= 1'b0;
    end
  end

  assign s_axi_bvalid = axi_rst_n_sync && b_valid;
  assign s_axi_bresp  = 2'b00;

  assign cfg_enable   = enable_q;
  assign cfg_fuse_dis = fuse_dis_q;

  // ==========================================================================
  // AXI read
  // ==========================================================================

  logic        ar_full;
  logic [9:0]  ar_word;
  logic        r_valid;
  logic [31:0] r_data;
  logic [31:0] local_data;
  logic        read_start;

  logic        rd_req;
  logic        rd_ack;
  logic [31:0] rd_data;

  assign s_axi_arready = axi_rst_n_sync && !ar_full;

  assign read_start = ar_full && !r_valid && !rd_req && !rd_ack;

  always_comb begin
    case (ar_word)
      WORD_ID:       local_data = ID_VALUE;
      WORD_CTRL:     local_data = {30'b0, wr_is_flush || flush_busy, enable_q};
      WORD_FUSE_DIS: local_data = {29'b0, fuse_dis_q};
      default:       local_data = 32'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_sync) begin
      ar_full <= 1'b0;
      r_valid <= 1'b0;
      rd_req  <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready)
        ar_full <= 1'b1;
      else if (read_start && !is_counter(ar_word))
        ar_full <= 1'b0;
      else if (rd_req && rd_ack)
        ar_full <= 1'b0;

      if (read_start && is_counter(ar_word))
        rd_req <= 1'b1;
      else if (rd_req && rd_ack)
        rd_req <= 1'b0;

      if ((read_start && !is_counter(ar_word)) || (rd_req && rd_ack))
        r_valid <= 1'b1;
      else if (s_axi_rready)
        r_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready)
      ar_word <= s_axi_araddr[11:2];
    if (read_start && !is_counter(ar_word))
      r_data <= local_data;
    else if (rd_req && rd_ack)
      r_data <= rd_data;
  end

  assign s_axi_rvalid = axi_rst_n_sync && r_valid;
  assign s_axi_rdata  = r_data;
  assign s_axi_rresp  = 2'b00;

  // ==========================================================================
  // Core side of the request handshakes
  // ==========================================================================

  // Requests cross as levels, not pulses. The acknowledge follows the request
  // while the core is in reset, so a request then completes at once and none
  // is seen as new when the core leaves reset. An AXI reset drops the request,
  // and a new one waits until the acknowledge has dropped and no flush is
  // busy, so an abandoned access never completes a later one.
  logic counter_write;
  logic counter_read;

  assign counter_write = wr_req && !wr_ack && !flush_busy && !wr_is_flush;
  assign counter_read  = rd_req && !rd_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_ack     <= wr_req;
      flush_busy <= 1'b0;
      flush_req  <= 1'b0;
    end else begin
      flush_req <= 1'b0;
      if (flush_busy) begin
        if (flush_done) begin
          flush_busy <= 1'b0;
          wr_ack     <= 1'b1;
        end
      end else if (wr_req && !wr_ack) begin
        if (wr_is_flush) begin
          flush_req  <= 1'b1;
          flush_busy <= 1'b1;
        end else begin
          wr_ack <= 1'b1;
        end
      end else if (!wr_req) begin
        wr_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      rd_ack <= rd_req;
    else if (counter_read)
      rd_ack <= 1'b1;
    else if (!rd_req)
      rd_ack <= 1'b0;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [3:0]  event_q;
  logic [63:0] count [3];
  logic [31:0] snapshot [3];
  logic [31:0] discards;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      event_q <= 4'b0;
    else
      event_q <= {ev_fill_discard, ev_fill_line, ev_hit, ev_lookup};
  end

  // A write wins over an increment in the same cycle
  for (genvar counter = 0; counter < 3; counter++) begin : g_count
    localparam logic [9:0] WORD_LO = WORD_LOOKUPS_LO + 10'(2 * counter);
    localparam logic [9:0] WORD_HI = WORD_LO + 10'd1;

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        count[counter] <= 64'b0;
      else if (counter_write && (aw_word == WORD_LO))
        count[counter][31:0] <= merge(count[counter][31:0], w_data, w_strb);
      else if (counter_write && (aw_word == WORD_HI))
        count[counter][63:32] <= merge(count[counter][63:32], w_data, w_strb);
      else if (event_q[counter])
        count[counter] <= count[counter] + 64'd1;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        snapshot[counter] <= 32'b0;
      else if (counter_read && (ar_word == WORD_LO))
        snapshot[counter] <= count[counter][63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      discards <= 32'b0;
    else if (counter_write && (aw_word == WORD_DISCARDS))
      discards <= merge(discards, w_data, w_strb);
    else if (event_q[3])
      discards <= discards + 32'd1;
  end

  // Counter read data, loaded with the acknowledge
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      rd_data <= 32'b0;
    else if (counter_read) begin
      case (ar_word)
        WORD_LOOKUPS_LO: rd_data <= count[0][31:0];
        WORD_LOOKUPS_HI: rd_data <= snapshot[0];
        WORD_HITS_LO:    rd_data <= count[1][31:0];
        WORD_HITS_HI:    rd_data <= snapshot[1];
        WORD_LINES_LO:   rd_data <= count[2][31:0];
        WORD_LINES_HI:   rd_data <= snapshot[2];
        WORD_DISCARDS:   rd_data <= discards;
        default:         rd_data <= 32'b0;
      endcase
    end
  end

  // ==========================================================================
  // Unused
  // ==========================================================================

  logic unused_inputs;

  assign unused_inputs = ^{scan_en, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // The checks start once a reset has been seen: a gate-level run starts from
  // a random register state, which they need not hold before the first reset
  bit reset_seen = 1'b0;

  always @(posedge axi_clk) begin
    if (axi_rst_n_sync === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge axi_clk) disable iff (!axi_rst_n_sync || !reset_seen)
    wr_ack |-> !write_start);
  assert property (@(posedge axi_clk) disable iff (!axi_rst_n_sync || !reset_seen)
    rd_ack |-> !read_start);
`endif

endmodule
