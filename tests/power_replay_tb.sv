`timescale 1ps / 1ps

module power_replay_tb #(
  parameter int LANES = 6
);

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [11:0] adc_sample_a = '0;
  logic [11:0] adc_sample_b = '0;
  logic adc_valid = 1'b0;
  logic adc_marker = 1'b0;
  logic line_tready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [12:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [12:0] axi_araddr = '0;
  logic axi_rready = 1'b0;

  wire [24*LANES-1:0] line_tdata;
  wire line_tvalid;
  wire line_tlast;
  wire [1:0] line_tuser;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [7:0] scan_out;

  sabf dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .adc_sample_a(adc_sample_a),
    .adc_sample_b(adc_sample_b),
    .adc_valid(adc_valid),
    .adc_marker(adc_marker),
    .line_tdata(line_tdata),
    .line_tvalid(line_tvalid),
    .line_tlast(line_tlast),
    .line_tuser(line_tuser),
    .line_tready(line_tready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  string prefix;
  string dump_file;
  real start_ns;
  real end_ns;
  integer inputs_file = 0;
  integer outputs_file = 0;
  longint samples = 0;
  longint mismatches = 0;

  function automatic void stop(input string message);
    $display("POWER REPLAY FAIL at %0d ps: %s", $time, message);
    $finish;
  endfunction

  // RECORDED INPUTS
  initial begin
    longint when_ps;
    integer count;
    logic next_clk;
    logic next_cfg_clk;
    logic next_rst_n;
    logic next_cfg_rst_n;
    logic [11:0] next_sample_a;
    logic [11:0] next_sample_b;
    logic next_adc_valid;
    logic next_adc_marker;
    logic next_tready;
    logic next_awvalid;
    logic [12:0] next_awaddr;
    logic next_wvalid;
    logic [31:0] next_wdata;
    logic [3:0] next_wstrb;
    logic next_bready;
    logic next_arvalid;
    logic [12:0] next_araddr;
    logic next_rready;
    if (!$value$plusargs("record=%s", prefix) || !$value$plusargs("dump_file=%s", dump_file)
        || !$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || end_ns <= start_ns) begin
      stop("+record, +dump_file, +dump_start_ns and a later +dump_end_ns are needed");
    end
    inputs_file = $fopen({prefix, ".inputs"}, "r");
    outputs_file = $fopen({prefix, ".outputs"}, "r");
    if (inputs_file == 0 || outputs_file == 0) begin
      stop({"cannot read ", prefix, ".inputs and .outputs"});
    end
    forever begin
      count = $fscanf(inputs_file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", when_ps,
                      next_clk, next_cfg_clk, next_rst_n, next_cfg_rst_n, next_sample_a, next_sample_b,
                      next_adc_valid, next_adc_marker, next_tready, next_awvalid, next_awaddr, next_wvalid,
                      next_wdata, next_wstrb, next_bready, next_arvalid, next_araddr, next_rready);
      if (count != 19) begin
        stop("the recorded inputs end before the window does");
      end
      if (when_ps > $time) begin
        #(when_ps - $time);
      end
      clk = next_clk;
      cfg_clk = next_cfg_clk;
      rst_n = next_rst_n;
      cfg_rst_n = next_cfg_rst_n;
      adc_sample_a = next_sample_a;
      adc_sample_b = next_sample_b;
      adc_valid = next_adc_valid;
      adc_marker = next_adc_marker;
      line_tready = next_tready;
      axi_awvalid = next_awvalid;
      axi_awaddr = next_awaddr;
      axi_wvalid = next_wvalid;
      axi_wdata = next_wdata;
      axi_wstrb = next_wstrb;
      axi_bready = next_bready;
      axi_arvalid = next_arvalid;
      axi_araddr = next_araddr;
      axi_rready = next_rready;
    end
  end

  // RECORDED OUTPUTS
  // Each rising clk edge is checked against the RTL run's sample of the same edge. Data and
  // responses count only while their valid is asserted, and nothing counts in reset.
  always @(posedge clk) begin
    longint when_ps;
    integer count;
    logic [24*LANES-1:0] tdata;
    logic tvalid;
    logic tlast;
    logic [1:0] tuser;
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
    if (outputs_file != 0) begin
      count = $fscanf(outputs_file, "%d %h %h %h %h %h %h %h %h %h %h %h %h\n", when_ps, tdata, tvalid, tlast,
                      tuser, awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp);
      if (count != 13 || when_ps != $time) begin
        stop("the recorded outputs do not follow the clock");
      end
      if (rst_n && cfg_rst_n) begin
        samples++;
        if ({line_tvalid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}
            !== {tvalid, awready, wready, bvalid, arready, rvalid}
            || line_tvalid && {line_tdata, line_tlast, line_tuser} !== {tdata, tlast, tuser}
            || axi_bvalid && axi_bresp !== bresp
            || axi_rvalid && {axi_rdata, axi_rresp} !== {rdata, rresp}) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("POWER REPLAY MISMATCH at %0d ps", $time);
          end
        end
      end
    end
  end

  // ACTIVITY WINDOW
  initial begin
    wait (inputs_file != 0);
    #(start_ns * 1000.0);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("POWER REPLAY START %0d ps", $time);
    #((end_ns - start_ns) * 1000.0);
    $display("POWER REPLAY END %0d ps: %0d clock edges checked, %0d mismatches", $time, samples, mismatches);
    $finish;
  end

endmodule
