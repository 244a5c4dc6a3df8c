// Four-state testbench of sabf: no control output is unknown once a reset has acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam int LANES = 6;
  localparam realtime CLK_HALF_NS = 4.1665;
  localparam int SETTLE_CYCLES = 8;             // clk cycles after a release before checking starts
  localparam int AXI_LIMIT = 200;               // cfg_clk cycles for one handshake

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] N_ECHO = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] PORT_STATUS = 13'h00C;
  localparam logic [12:0] FIRING = 13'h010;
  localparam logic [12:0] ID = 13'h018;
  localparam logic [12:0] TABLE = 13'h1000;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;

  logic                 clk;
  logic                 cfg_clk;
  logic                 rst_n;
  logic                 cfg_rst_n;
  logic [11:0]          adc_sample_a;
  logic [11:0]          adc_sample_b;
  logic                 adc_valid;
  logic                 adc_marker;
  logic [24*LANES-1:0]  line_tdata;
  logic                 line_tvalid;
  logic                 line_tlast;
  logic [1:0]           line_tuser;
  logic                 line_tready;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [12:0]          axi_awaddr;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [12:0]          axi_araddr;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 scan_en;
  logic                 scan_mode;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;

  sabf dut (.*);

  // CLOCKS
  // Both clocks change in one statement group, so that every cfg_clk edge falls on a clk rise
  // without a race between the domains.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUT CHECK
  logic [14:0] control;
  bit          checking;
  int          samples;
  int          unknowns;
  int          failures;
  string       phase_name;

  assign control = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
                    line_tvalid, line_tlast, line_tuser};

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control) || $isunknown(scan_out)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display({"%t %s: unknown control output: awready %b wready %b bvalid %b bresp %b arready %b",
                    " rvalid %b rresp %b tvalid %b tlast %b tuser %b scan_out %b"},
                   $realtime, phase_name, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                   axi_rvalid, axi_rresp, line_tvalid, line_tlast, line_tuser, scan_out);
        end
      end
    end
  end

  // stream words and refused accesses show that the traffic reached the outputs
  int words;
  int lasts;
  int refused;

  always @(posedge clk) begin
    if (checking && line_tvalid === 1'b1 && line_tready === 1'b1) begin
      words++;
      lasts += int'(line_tlast === 1'b1);
    end
  end

  // random backpressure while a group drains
  bit stalls;

  always @(negedge clk) begin
    if (stalls) begin
      line_tready = $urandom_range(3) != 0;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("%t %s: %s", $realtime, phase_name, message);
  endtask

  // HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Inputs change at the clk fall ahead of a cfg_clk rise, and outputs are read 1 ns later.
  task automatic cfg_point();
    do @(negedge clk); while (cfg_clk !== 1'b0);
  endtask

  // AXI MASTER
  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output int response);
    int cycles;
    bit taken;
    response = -1;
    cfg_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      #1;
      taken = axi_awready === 1'b1 && axi_wready === 1'b1;
      cfg_point();
      cycles++;
    end while (!taken && cycles < AXI_LIMIT);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("write of 0x%04h not taken", address));
      return;
    end
    axi_bready = 1'b1;
    cycles = 0;
    do begin
      #1;
      taken = axi_bvalid === 1'b1;
      if (taken) begin
        response = int'(axi_bresp);
      end
      cfg_point();
      cycles++;
    end while (!taken && cycles < AXI_LIMIT);
    axi_bready = 1'b0;
    if (!taken) begin
      fail($sformatf("write of 0x%04h got no response", address));
    end
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output int response);
    int cycles;
    bit taken;
    response = -1;
    data = 'x;
    cfg_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      #1;
      taken = axi_arready === 1'b1;
      cfg_point();
      cycles++;
    end while (!taken && cycles < AXI_LIMIT);
    axi_arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("read of 0x%04h not taken", address));
      return;
    end
    axi_rready = 1'b1;
    cycles = 0;
    do begin
      #1;
      taken = axi_rvalid === 1'b1;
      if (taken) begin
        response = int'(axi_rresp);
        data = axi_rdata;
      end
      cfg_point();
      cycles++;
    end while (!taken && cycles < AXI_LIMIT);
    axi_rready = 1'b0;
    if (!taken) begin
      fail($sformatf("read of 0x%04h got no response", address));
    end
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input int expected);
    int response;
    axi_write(address, data, response);
    if (response != expected) begin
      fail($sformatf("write of 0x%04h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != OKAY || (data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%04h answered %0d with 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     response, data, expected, mask));
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] data;
    int response;
    int polls;
    polls = 0;
    do begin
      axi_read(PORT_STATUS, data, response);
      polls++;
    end while (data[8] !== 1'b0 && polls < 32);
    if (data[8] !== 1'b0) begin
      fail("PORT_STATUS.core_in_reset stays set");
    end
  endtask

  task automatic wait_firings(input int count);
    logic [31:0] data;
    int response;
    int polls;
    polls = 0;
    do begin
      wait_cycles(100);
      axi_read(FIRING, data, response);
      polls++;
    end while (!(response == OKAY && data[31:16] >= count) && polls < 40);
    if (response != OKAY || data[31:16] < count) begin
      fail($sformatf("FIRING reads 0x%08h, not %0d firings", data, count));
    end
  endtask

  // Waits for the core to finish its firings and drain after a stop.
  task automatic wait_idle();
    logic [31:0] data;
    int response;
    int polls;
    polls = 0;
    do begin
      wait_cycles(100);
      axi_read(STATUS, data, response);
      polls++;
    end while (!(response == OKAY && data[8] === 1'b0) && polls < 60);
    if (response != OKAY || data[8] !== 1'b0) begin
      fail($sformatf("STATUS reads 0x%08h, the core stays armed", data));
    end
  endtask

  task automatic clear_axi();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // ADC SOURCE
  // One firing is a marker with its first sample and then one sample every other cycle.
  task automatic fire(input int samples_per_firing, input int seed);
    for (int index = 0; index < samples_per_firing; index++) begin
      @(negedge clk);
      adc_sample_a = 12'(seed * 37 + index * 11);
      adc_sample_b = 12'(seed * 53 - index * 7);
      adc_valid = 1'b1;
      adc_marker = index == 0;
      @(negedge clk);
      adc_valid = 1'b0;
      adc_marker = 1'b0;
    end
  endtask

  // BACKGROUND TRAFFIC
  bit traffic_on;
  int traffic_count;

  task automatic table_traffic();
    logic [31:0] data;
    int response;
    int entry;
    entry = 8;
    while (traffic_on) begin
      axi_write(TABLE + 13'(8 * entry), 32'h0100_0000 + 32'(entry), response);
      axi_write(TABLE + 13'(8 * entry + 4), 32'h0000_0000, response);
      refused += int'(response == SLVERR);
      axi_read(STATUS, data, response);
      refused += int'(response == SLVERR);
      axi_read(TABLE + 13'(8 * entry), data, response);
      traffic_count++;
      entry = entry + 1;
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    adc_sample_a = '0;
    adc_sample_b = '0;
    adc_valid = 1'b0;
    adc_marker = 1'b0;
    line_tready = 1'b1;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = 4'hF;
    axi_araddr = '0;
    clear_axi();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    phase_name = "power-up";

    // power-up: both resets from the start, every register unknown
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fork
      begin
        wait_cycles(SETTLE_CYCLES);
        checking = 1'b1;
      end
      read_expect(ID, 32'h5ABF_0000 | LANES, 32'hFFFF_00FF);
    join
    wait_core_out_of_reset();

    // normal use
    phase_name = "normal use";
    write_expect(N_ECHO, 32'd12, OKAY);
    write_expect(N_ECHO, 32'd600, SLVERR);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 64 * lane; entry < 64 * lane + 8; entry++) begin
        write_expect(TABLE + 13'(8 * entry), 32'(entry), OKAY);
        write_expect(TABLE + 13'(8 * entry + 4), 32'h0, OKAY);
      end
    end
    read_expect(TABLE + 13'h8, 32'd1, 32'hFFFF_FFFF);
    write_expect(13'h0800, 32'h0, DECERR);
    write_expect(CTRL, 32'd1, OKAY);
    read_expect(STATUS, 32'h0000_0100, 32'h0000_0100);
    fire(12, 1);
    wait_cycles(200);
    fire(12, 2);
    line_tready = 1'b0;
    wait_cycles(40);
    line_tready = 1'b1;
    wait_firings(2);
    read_expect(N_ECHO, 32'd12, 32'hFFFF_FFFF);

    // core reset alone in mid-traffic
    phase_name = "core reset";
    traffic_on = 1'b1;
    traffic_count = 0;
    fork
      table_traffic();
      fire(12, 3);
      begin
        wait_cycles(50);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(24);
        rst_n = 1'b1;
        wait_cycles(200);
        traffic_on = 1'b0;
      end
    join
    if (traffic_count < 4 || refused == 0) begin
      fail($sformatf("%0d rounds of register traffic, %0d refused during the core reset", traffic_count, refused));
    end
    wait_core_out_of_reset();
    read_expect(STATUS, 32'h0, 32'h0000_0300);
    read_expect(CTRL, 32'd1, 32'hFFFF_FFFF);
    write_expect(CTRL, 32'd0, OKAY);
    write_expect(CTRL, 32'd1, OKAY);
    read_expect(STATUS, 32'h0000_0100, 32'h0000_0100);
    fire(12, 4);
    wait_cycles(300);

    // configuration reset alone in mid-traffic
    phase_name = "configuration reset";
    traffic_on = 1'b1;
    traffic_count = 0;
    fork
      begin : cfg_traffic
        table_traffic();
      end
      fire(12, 5);
      begin
        wait_cycles(70);
        @(negedge clk);
        cfg_rst_n = 1'b0;
        disable cfg_traffic;
        clear_axi();
        wait_cycles(24);
        cfg_rst_n = 1'b1;
        read_expect(ID, 32'h5ABF_0000 | LANES, 32'hFFFF_00FF);
      end
    join
    traffic_on = 1'b0;
    read_expect(CTRL, 32'd0, 32'hFFFF_FFFF);
    read_expect(N_ECHO, 32'd480, 32'hFFFF_FFFF);
    stalls = 1'b1;
    wait_idle();
    stalls = 1'b0;
    @(negedge clk);
    line_tready = 1'b1;

    // normal use again
    phase_name = "restart";
    write_expect(N_ECHO, 32'd12, OKAY);
    write_expect(CTRL, 32'd1, OKAY);
    read_expect(STATUS, 32'h0000_0100, 32'h0000_0100);
    fire(12, 6);
    wait_firings(1);

    if (samples < 1000 || words < 512 || lasts == 0) begin
      fail($sformatf("%0d cycles checked, %0d stream words, %0d with line_tlast", samples, words, lasts));
    end
    if (unknowns == 0 && failures == 0) begin
      $display("FOUR_STATE PASS: %0d clk cycles checked, %0d stream words, no unknown control output", samples,
               words);
    end else begin
      $display("FOUR_STATE FAIL: %0d of %0d clk cycles with an unknown control output, %0d other failures",
               unknowns, samples, failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $display("FOUR_STATE FAIL: watchdog expired in %s", phase_name);
    $finish;
  end

endmodule
