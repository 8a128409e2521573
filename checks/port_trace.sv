// ----------------------------------------------------------------------------
// port_trace.sv: every top-level port written once a cycle
// ----------------------------------------------------------------------------

module port_trace;

  string  path;
  int     file;
  longint cycle;

  initial begin
    file  = 0;
    cycle = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("ERROR port trace: %s cannot be written", path);
        $display("BENCH FAIL");
        $finish;
      end
      $fwrite(file, "cycle clk rst_n axi_rst_n axi_phase test_mode scan_en scan_in scan_out");
      $fwrite(file, " fill_valid fill_start fill_end fill_pc fill_count fill_insn fill_ready");
      $fwrite(file, " lk_valid lk_start lk_exit lk_ready lk_resp_valid lk_hit");
      $fwrite(file, " rn_valid rn_ops rn_count rn_set rn_way rn_pair rn_ready");
      $fwrite(file, " split_valid split_set split_way icinv_valid icinv_line");
      $fwrite(file, " s_axi_awvalid s_axi_awaddr s_axi_awready s_axi_wvalid s_axi_wdata");
      $fwrite(file, " s_axi_wstrb s_axi_wready s_axi_bvalid s_axi_bresp s_axi_bready");
      $fwrite(file, " s_axi_arvalid s_axi_araddr s_axi_arready s_axi_rvalid s_axi_rdata");
      $fwrite(file, " s_axi_rresp s_axi_rready\n");
    end
  end

  // Ports are sampled 95% of a period after each rising edge. The bench
  // drives its inputs at multiples of a tenth of a period, so this point
  // never shares a time step with a change of input and no ordering race can
  // make the two builds read different values.
  always @(posedge kunzite_moc_tb.dut.clk) begin
    if (file != 0) begin
      cycle++;
      #(kunzite_moc_tb.period_ns * 0.95);
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h", cycle,
              kunzite_moc_tb.dut.clk, kunzite_moc_tb.dut.rst_n, kunzite_moc_tb.dut.axi_rst_n,
              kunzite_moc_tb.dut.axi_phase, kunzite_moc_tb.dut.test_mode,
              kunzite_moc_tb.dut.scan_en, kunzite_moc_tb.dut.scan_in,
              kunzite_moc_tb.dut.scan_out);
      $fwrite(file, " %h %h %h %h %h %h %h",
              kunzite_moc_tb.dut.fill_valid, kunzite_moc_tb.dut.fill_start,
              kunzite_moc_tb.dut.fill_end, kunzite_moc_tb.dut.fill_pc,
              kunzite_moc_tb.dut.fill_count, kunzite_moc_tb.dut.fill_insn,
              kunzite_moc_tb.dut.fill_ready);
      $fwrite(file, " %h %h %h %h %h %h",
              kunzite_moc_tb.dut.lk_valid, kunzite_moc_tb.dut.lk_start,
              kunzite_moc_tb.dut.lk_exit, kunzite_moc_tb.dut.lk_ready,
              kunzite_moc_tb.dut.lk_resp_valid, kunzite_moc_tb.dut.lk_hit);
      $fwrite(file, " %h %h %h %h %h %h %h",
              kunzite_moc_tb.dut.rn_valid, kunzite_moc_tb.dut.rn_ops,
              kunzite_moc_tb.dut.rn_count, kunzite_moc_tb.dut.rn_set,
              kunzite_moc_tb.dut.rn_way, kunzite_moc_tb.dut.rn_pair,
              kunzite_moc_tb.dut.rn_ready);
      $fwrite(file, " %h %h %h %h %h",
              kunzite_moc_tb.dut.split_valid, kunzite_moc_tb.dut.split_set,
              kunzite_moc_tb.dut.split_way, kunzite_moc_tb.dut.icinv_valid,
              kunzite_moc_tb.dut.icinv_line);
      $fwrite(file, " %h %h %h %h %h %h %h %h %h %h",
              kunzite_moc_tb.dut.s_axi_awvalid, kunzite_moc_tb.dut.s_axi_awaddr,
              kunzite_moc_tb.dut.s_axi_awready, kunzite_moc_tb.dut.s_axi_wvalid,
              kunzite_moc_tb.dut.s_axi_wdata, kunzite_moc_tb.dut.s_axi_wstrb,
              kunzite_moc_tb.dut.s_axi_wready, kunzite_moc_tb.dut.s_axi_bvalid,
              kunzite_moc_tb.dut.s_axi_bresp, kunzite_moc_tb.dut.s_axi_bready);
      $fwrite(file, " %h %h %h %h %h %h %h\n",
              kunzite_moc_tb.dut.s_axi_arvalid, kunzite_moc_tb.dut.s_axi_araddr,
              kunzite_moc_tb.dut.s_axi_arready, kunzite_moc_tb.dut.s_axi_rvalid,
              kunzite_moc_tb.dut.s_axi_rdata, kunzite_moc_tb.dut.s_axi_rresp,
              kunzite_moc_tb.dut.s_axi_rready);
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule
