`timescale 1ns / 1ps

module power_record_tb;

  sabf_tb bench ();

  string prefix;
  integer inputs_file;
  integer outputs_file;

  initial begin
    if (!$value$plusargs("record=%s", prefix)) begin
      $display("POWER RECORD FAIL: +record=PREFIX is needed");
      $finish;
    end
    inputs_file = $fopen({prefix, ".inputs"}, "w");
    outputs_file = $fopen({prefix, ".outputs"}, "w");
    if (inputs_file == 0 || outputs_file == 0) begin
      $display("POWER RECORD FAIL: cannot write %s.inputs and .outputs", prefix);
      $finish;
    end
  end

  // Inside a cast, Verilator 5.046 takes $realtime as an integer, so it passes through a real first.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // INPUTS ON EVERY CHANGE
  // The scan inputs are left out because the bench holds them at 0.
  always @(bench.clk, bench.cfg_clk, bench.rst_n, bench.cfg_rst_n, bench.adc_sample_a, bench.adc_sample_b,
           bench.adc_valid, bench.adc_marker, bench.line_tready, bench.axi_awvalid, bench.axi_awaddr,
           bench.axi_wvalid, bench.axi_wdata, bench.axi_wstrb, bench.axi_bready, bench.axi_arvalid,
           bench.axi_araddr, bench.axi_rready) begin
    if (inputs_file != 0) begin
      $fwrite(inputs_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", now_ps(),
              bench.clk, bench.cfg_clk, bench.rst_n, bench.cfg_rst_n, bench.adc_sample_a, bench.adc_sample_b,
              bench.adc_valid, bench.adc_marker, bench.line_tready, bench.axi_awvalid, bench.axi_awaddr,
              bench.axi_wvalid, bench.axi_wdata, bench.axi_wstrb, bench.axi_bready, bench.axi_arvalid,
              bench.axi_araddr, bench.axi_rready);
    end
  end

  // OUTPUTS AT EVERY CLOCK EDGE
  // Sampled as the edge arrives, so before it takes effect.
  always @(posedge bench.clk) begin
    if (outputs_file != 0) begin
      $fwrite(outputs_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h\n", now_ps(),
              bench.line_tdata, bench.line_tvalid, bench.line_tlast, bench.line_tuser, bench.axi_awready,
              bench.axi_wready, bench.axi_bvalid, bench.axi_bresp, bench.axi_arready, bench.axi_rvalid,
              bench.axi_rdata, bench.axi_rresp);
    end
  end

  final begin
    if (inputs_file != 0) begin
      $fclose(inputs_file);
      $fclose(outputs_file);
    end
  end

endmodule
