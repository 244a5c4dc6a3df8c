// Scan shift testbench of the stitched sabf netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD_NS = 25.0;
  localparam int MAX_CYCLES = 8192;

  logic       clk;
  logic       cfg_clk;
  logic       rst_n;
  logic       cfg_rst_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  int         cycles;

  // Functional inputs are held at 0 and functional outputs are left open.
  sabf dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .adc_sample_a (12'd0),
    .adc_sample_b (12'd0),
    .adc_valid    (1'b0),
    .adc_marker   (1'b0),
    .line_tdata   (),
    .line_tvalid  (),
    .line_tlast   (),
    .line_tuser   (),
    .line_tready  (1'b0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_awaddr   (13'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_bresp    (),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_araddr   (13'd0),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .axi_rdata    (),
    .axi_rresp    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks run at 20 MHz in phase. The reset pins are held asserted, because scan_mode alone
  // must keep every synchronizer output inactive while the chains shift.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT ERROR: +patterns=FILE and +cycles=N (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // scan_out is read and the next scan_in bits applied in the middle of the low phase.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD_NS / 2);
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #(HALF_PERIOD_NS / 2);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
    $display("SCAN_SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
