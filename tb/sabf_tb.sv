`timescale 1ns / 1ps

// Self-checking testbench of sabf. Run with +test=NAME (and +cfg_phase=1 for the other cfg_clk
// phase); the stimulus and expected stream come from tests/cases/NAME.hex (model/gen_cases.py).
module sabf_tb;

  // REGISTER MAP
  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] N_ECHO = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] PORT_STATUS = 13'h00C;
  localparam logic [12:0] FIRING = 13'h010;
  localparam logic [12:0] PERIOD = 13'h014;
  localparam logic [12:0] ID = 13'h018;
  localparam logic [12:0] TABLE_BASE = 13'h1000;
  localparam int N_ECHO_DEFAULT = 480;

  // LANE COUNT OF THE BUILT DESIGN
  localparam int LANES = 6;
  localparam int WIDTH = 24 * LANES;
  localparam int TABLE_ENTRIES = 64 * LANES;
  localparam int FRAME_FIRINGS = 32 * ((256 + LANES - 1) / LANES);
  localparam logic [12:0] TABLE_END = TABLE_BASE + 13'(8 * TABLE_ENTRIES);
  localparam logic [31:0] ID_VALUE = {16'h5ABF, 8'h00, 8'(LANES)};

  localparam int OVERFLOW_BIT = 0;
  localparam int FRAMING_BIT = 1;
  localparam int WINDOW_MISS_BIT = 2;
  localparam int MISSING_BIT = 3;
  localparam int ARMED_BIT = 8;
  localparam int BUSY_BIT = 9;
  localparam int CORE_ERROR_BIT = 0;
  localparam int CORE_IN_RESET_BIT = 8;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABORTED = -1;

  // CASE FILE
  localparam int RECORDS = 4096;
  localparam int MAX_SHOTS = 128;
  localparam int MAX_GROUPS = 8;
  localparam int MAX_TABLE = 1024;
  localparam int DEPTH = 512;
  localparam logic [31:0] GOLDEN = 32'h9E37_79B9;
  localparam int FIRING_PERIOD = 1100;
  localparam int AXI_TIMEOUT = 4000;  // cfg_clk cycles
  localparam int AFTER_ARMING = 16'hFFFF;  // table record tag

  localparam int TREADY_HIGH = 0;
  localparam int TREADY_LOW = 1;
  localparam int TREADY_MOSTLY = 2;
  localparam int TREADY_BURSTY = 3;

  // PORTS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic [11:0] adc_sample_a;
  logic [11:0] adc_sample_b;
  logic adc_valid;
  logic adc_marker;
  logic [WIDTH-1:0] line_tdata;
  logic line_tvalid;
  logic line_tlast;
  logic [1:0] line_tuser;
  logic line_tready;
  logic axi_awvalid;
  logic axi_awready;
  logic [12:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [12:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [7:0] scan_out;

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

  // RUN CONTROL
  // Control variables start from their declarations, because gate-level runs fill every other
  // bench variable at random before the first procedure runs.
  string test_name;
  int errors = 0;
  bit finished = 1'b0;
  longint watchdog_cycles = 100000;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL %s at cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    if (errors >= 8) begin
      finish_run();
    end
  endfunction

  // CLOCKS
  realtime period_ns;
  int cfg_phase;
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    if (!$value$plusargs("cfg_phase=%d", cfg_phase)) begin
      cfg_phase = 0;
    end
    cfg_clk = cfg_phase[0];
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE RECORDS
  logic [223:0] records [RECORDS];
  bit case_loaded = 1'b0;

  int epoch_total = 0;
  int epoch_n_echo [16];
  bit epoch_write [16];

  int table_total = 0;
  int table_entry [MAX_TABLE];
  logic [63:0] table_value [MAX_TABLE];
  int table_tag [MAX_TABLE];
  logic [63:0] table_current [TABLE_ENTRIES];
  bit table_writer_done = 1'b0;

  int shot_total = 0;
  logic [31:0] shot_key [MAX_SHOTS];
  logic [3:0] shot_mode [MAX_SHOTS];
  int shot_count [MAX_SHOTS];
  bit shot_sync [MAX_SHOTS];
  bit shot_jitter [MAX_SHOTS];
  longint shot_gap [MAX_SHOTS];
  int shot_repeat [MAX_SHOTS];  // markers sent with this echo
  int shot_pause_at [MAX_SHOTS][2];  // sample that a pause comes before
  int shot_pause_cycles [MAX_SHOTS][2];

  int group_total = 0;
  logic [1:0] group_user [MAX_GROUPS];
  bit group_check [MAX_GROUPS];
  bit group_cut [MAX_GROUPS];
  bit group_timed [MAX_GROUPS];
  longint group_lead [MAX_GROUPS];  // cycles from the arming's first firing to the streaming pass
  int group_first_shot [MAX_GROUPS];
  int group_base [MAX_GROUPS];
  logic [WIDTH-1:0] expected_word [MAX_GROUPS * DEPTH];

  int stage_entry;
  int stage_other_entry;
  logic [31:0] stage_first_lower;
  logic [31:0] stage_second_lower;
  logic [31:0] stage_upper;

  task automatic load_case();
    int words;
    logic [7:0] kind;
    string path;
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(path, records);
    words = 0;
    stage_entry = -1;
    for (int i = 0; i < RECORDS; i++) begin
      kind = records[i][223:216];
      if (kind == 8'hFF) begin
        break;
      end
      case (kind)
        8'h01: begin
          epoch_n_echo[epoch_total] = int'(records[i][8:0]);
          epoch_write[epoch_total] = records[i][16];
          epoch_total++;
        end
        8'h02: begin
          table_value[table_total] = records[i][63:0];
          table_entry[table_total] = int'(records[i][79:64]);
          table_tag[table_total] = int'(records[i][111:96]);
          if (table_entry[table_total] >= TABLE_ENTRIES) begin
            fail($sformatf("%s: record %0d writes entry %0d of %0d", path, i, table_entry[table_total],
                           TABLE_ENTRIES));
          end
          table_total++;
        end
        8'h03: begin
          shot_key[shot_total] = records[i][31:0];
          shot_mode[shot_total] = records[i][35:32];
          shot_count[shot_total] = int'(records[i][47:36]);
          shot_sync[shot_total] = records[i][48];
          shot_jitter[shot_total] = records[i][49];
          shot_gap[shot_total] = longint'(records[i][79:64]);
          shot_repeat[shot_total] = int'(records[i][95:80]);
          for (int pause = 0; pause < 2; pause++) begin
            shot_pause_at[shot_total][pause] = int'(records[i][96 + 32 * pause +: 16]);
            shot_pause_cycles[shot_total][pause] = int'(records[i][112 + 32 * pause +: 16]);
          end
          shot_total++;
        end
        8'h04: begin
          group_user[group_total] = records[i][1:0];
          group_check[group_total] = records[i][8];
          group_cut[group_total] = records[i][9];
          group_timed[group_total] = records[i][10];
          group_lead[group_total] = longint'(records[i][63:32]);
          group_first_shot[group_total] = int'(records[i][79:64]);
          group_base[group_total] = words;
          group_total++;
        end
        8'h05: begin
          expected_word[words] = records[i][WIDTH-1:0];
          if (records[i][215:WIDTH] != '0) begin
            fail($sformatf("%s: record %0d is wider than %0d lanes", path, i, LANES));
          end
          words++;
        end
        8'h06: begin
          stage_first_lower = records[i][31:0];
          stage_second_lower = records[i][63:32];
          stage_upper = records[i][95:64];
          stage_entry = int'(records[i][111:96]);
          stage_other_entry = int'(records[i][127:112]);
        end
        default: begin
          fail($sformatf("%s: record %0d has no known type", path, i));
          finish_run();
        end
      endcase
    end
    if (shot_total == 0 || group_total == 0) begin
      fail($sformatf("%s: no shots or no expected groups", path));
      finish_run();
    end
  endtask

  // ADC SOURCE
  int shots_started = 0;
  int shots_done = 0;
  longint shot_start_cycle [MAX_SHOTS];
  bit shot_released [MAX_SHOTS];
  bit adc_noise = 1'b0;
  logic [31:0] noise_random = 32'hCAFE_F00D;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] hash;
    hash = value;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hC2B2_AE35;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  function automatic logic [23:0] shot_sample(input logic [31:0] key, input logic [3:0] mode, input int n);
    logic [31:0] value;
    logic [11:0] a;
    logic [11:0] b;
    value = mix32(key + 32'(n) * GOLDEN);
    case (mode)
      4'd1: begin
        a = n[1] ? 12'h800 : 12'h7FF;
        b = n[1] ? 12'h7FF : 12'h800;
      end
      4'd2: begin
        a = n[0] ? 12'h800 : 12'h7FF;
        b = n[0] ? 12'h7FF : 12'h800;
      end
      4'd3: begin
        a = value[0] ? 12'h800 : 12'h7FF;
        b = value[1] ? 12'h800 : 12'h7FF;
      end
      4'd4: begin
        a = 12'h800;
        b = 12'h7FF;
      end
      default: begin
        a = value[11:0];
        b = value[23:12];
      end
    endcase
    return {b, a};
  endfunction

  function automatic logic [31:0] next_noise();
    noise_random = noise_random ^ (noise_random << 13);
    noise_random = noise_random ^ (noise_random >> 17);
    noise_random = noise_random ^ (noise_random << 5);
    return noise_random;
  endfunction

  // Inputs are driven on the falling clk edge and sampled on rising edges. Verilator lets the
  // design see a non-blocking write from an initial process on the same rising edge.
  initial begin : adc_source
    int shot;
    int sample;
    int spacing;
    int repeats_left;
    bit active;
    longint marker_cycle;
    longint next_marker;
    logic [23:0] value;
    logic [31:0] jitter_random;
    logic [31:0] noise;
    adc_valid = 1'b0;
    adc_marker = 1'b0;
    adc_sample_a = '0;
    adc_sample_b = '0;
    shot = 0;
    sample = 0;
    spacing = 0;
    repeats_left = 0;
    active = 1'b0;
    marker_cycle = 0;
    next_marker = 0;
    jitter_random = '0;
    wait (case_loaded);
    forever begin
      @(negedge clk);
      if (!active && shot < shot_total && cycle >= next_marker
          && (!shot_sync[shot] || shot_released[shot])) begin
        active = 1'b1;
        sample = 0;
        spacing = 0;
        jitter_random = mix32(shot_key[shot] ^ 32'h5BD1_E995);
        marker_cycle = cycle;
        if (repeats_left == 0) begin
          repeats_left = shot_repeat[shot] > 1 ? shot_repeat[shot] : 1;
          shot_start_cycle[shot] = cycle;
          shots_started = shot + 1;
        end
      end
      if (active && spacing == 0) begin
        value = shot_sample(shot_key[shot], shot_mode[shot], sample);
        adc_valid = 1'b1;
        adc_marker = sample == 0;
        adc_sample_a = value[11:0];
        adc_sample_b = value[23:12];
        sample++;
        spacing = 1;
        if (shot_jitter[shot]) begin
          jitter_random = mix32(jitter_random);
          spacing += int'(jitter_random[0]);
        end
        for (int pause = 0; pause < 2; pause++) begin
          if (shot_pause_cycles[shot][pause] > 0 && sample == shot_pause_at[shot][pause]) begin
            spacing += shot_pause_cycles[shot][pause];
          end
        end
        if (sample == shot_count[shot]) begin
          active = 1'b0;
          next_marker = marker_cycle + shot_gap[shot];
          repeats_left--;
          if (repeats_left == 0) begin
            shot++;
            shots_done = shot;
          end
        end
      end else begin
        if (active) begin
          spacing--;
        end
        noise = adc_noise ? next_noise() : '0;
        adc_valid = 1'b0;
        adc_marker = noise[31:26] == 6'd0 && adc_noise;
        adc_sample_a = noise[11:0];
        adc_sample_b = noise[23:12];
      end
    end
  end

  task automatic release_shot(input int shot);
    if (!shot_sync[shot]) begin
      fail($sformatf("shot %0d is not a synchronized shot in the case file", shot));
    end
    shot_released[shot] = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_shot_started(input int shot);
    wait (shots_started > shot);
  endtask

  task automatic wait_shot_done(input int shot);
    wait (shots_done > shot);
  endtask

  // STREAM READY
  int tready_mode = TREADY_HIGH;
  int burst_left = 0;
  bit burst_level = 1'b1;
  logic [31:0] tready_random = 32'h1234_5678;
  bit pause_after_word [DEPTH];  // line_tready falls for pause_cycles after these words move
  int pause_cycles = 7;
  int pause_left = 0;

  always @(negedge clk) begin
    tready_random = tready_random ^ (tready_random << 13);
    tready_random = tready_random ^ (tready_random >> 17);
    tready_random = tready_random ^ (tready_random << 5);
    if (pause_left > 0) begin
      line_tready = 1'b0;
      pause_left--;
    end else case (tready_mode)
      TREADY_LOW: line_tready = 1'b0;
      TREADY_MOSTLY: line_tready = tready_random[2:0] != 3'd0;
      TREADY_BURSTY: begin
        if (burst_left == 0) begin
          burst_level = tready_random[0];
          burst_left = 1 + int'(tready_random[8:4]);
        end
        burst_left--;
        line_tready = burst_level;
      end
      default: line_tready = 1'b1;
    endcase
  end

  // STREAM CHECK
  bit monitor_on = 1'b0;
  int stream_group = 0;
  int stream_word = 0;
  longint first_word_cycle = -1;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit held_valid = 1'b0;
  logic [WIDTH+2:0] held_word;

  function automatic void stream_mismatch(input int group, input int word, input logic [WIDTH-1:0] expected,
                                          input logic [WIDTH-1:0] actual);
    string lanes;
    lanes = "";
    for (int lane = 0; lane < LANES; lane++) begin
      lanes = {lanes, $sformatf(" lane%0d %0d/%0d", lane, $signed(expected[24 * lane +: 24]),
                                $signed(actual[24 * lane +: 24]))};
    end
    fail($sformatf("group %0d depth %0d data differs (expected/received):%s", group, word, lanes));
  endfunction

  // STREAM TIMING
  // Where the model runs an arming's firings and its drain back to back, every pass takes
  // 512 + L steps and every step two cycles, so beat k of a drained group leaves a fixed time
  // after the arming's first marker plus the passes before it and 2k cycles. The first timed beat
  // gives that time and every later one must keep it.
  bit beat_offset_set = 1'b0;
  longint beat_offset = 0;
  int beat_late_group = -1;

  function automatic void check_beat_time(input int group, input int word);
    longint offset;
    offset = cycle - shot_start_cycle[group_first_shot[group]] - group_lead[group] - 2 * longint'(word);
    if (!beat_offset_set) begin
      beat_offset_set = 1'b1;
      beat_offset = offset;
      $display("timing: group %0d word %0d leaves %0d cycles after its passes", group, word, offset);
    end else if (offset != beat_offset && beat_late_group != group) begin
      beat_late_group = group;
      fail($sformatf("group %0d depth %0d leaves %0d cycles after its passes, the first timed beat %0d",
                     group, word, offset, beat_offset));
    end
  endfunction

  function automatic void take_word(input logic [WIDTH-1:0] data, input logic last, input logic [1:0] user);
    if (first_word_cycle < 0) begin
      first_word_cycle = cycle;
    end
    if (stream_group >= group_total) begin
      fail($sformatf("word beyond the expected %0d groups (tuser %b)", group_total, user));
      return;
    end
    if (last !== (stream_word == DEPTH - 1)) begin
      fail($sformatf("group %0d depth %0d line_tlast %b", stream_group, stream_word, last));
    end
    if (user !== group_user[stream_group]) begin
      fail($sformatf("group %0d depth %0d line_tuser %b, expected %b", stream_group, stream_word, user,
                     group_user[stream_group]));
    end
    if (group_timed[stream_group]) begin
      check_beat_time(stream_group, stream_word);
    end
    if (group_check[stream_group]
        && data !== expected_word[group_base[stream_group] + stream_word]) begin
      stream_mismatch(stream_group, stream_word, expected_word[group_base[stream_group] + stream_word], data);
    end
    if (pause_after_word[stream_word]) begin
      pause_left = pause_cycles;
    end
    stream_word++;
    if (stream_word == DEPTH) begin
      $display("stream: group %0d complete at cycle %0d", stream_group, cycle);
      stream_group++;
      stream_word = 0;
    end
  endfunction

  // A core reset ends the group that was streaming, if the case expects that.
  function automatic void stream_cut_by_reset();
    if (stream_group < group_total && group_cut[stream_group]) begin
      $display("stream: group %0d cut by core reset after %0d words", stream_group, stream_word);
      stream_group++;
      stream_word = 0;
    end else if (stream_word != 0) begin
      fail($sformatf("core reset cut group %0d after %0d words", stream_group, stream_word));
    end
  endfunction

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (monitor_on) begin
      if (!rst_n && core_reset_edges >= 2 && line_tvalid) begin
        fail("line_tvalid high while the core is in reset");
      end
      if (held_valid && rst_n && !(line_tvalid && {line_tlast, line_tuser, line_tdata} == held_word)) begin
        fail("stream word changed or withdrawn before it moved");
      end
      held_valid <= line_tvalid && !line_tready && rst_n;
      held_word <= {line_tlast, line_tuser, line_tdata};
      if (line_tvalid && line_tready) begin
        take_word(line_tdata, line_tlast, line_tuser);
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (monitor_on && !cfg_rst_n && cfg_reset_edges >= 2
        && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail("register port ready or valid high during configuration reset");
    end
  end

  task automatic wait_words(input int group, input int words);
    wait (stream_group > group || (stream_group == group && stream_word >= words));
  endtask

  task automatic wait_groups(input int groups);
    wait (stream_group >= groups);
  endtask

  // REGISTER PORT
  bit axi_busy = 1'b0;
  bit cfg_reset_on = 1'b1;
  int response_delay = 0;  // cfg_clk cycles that a response waits for its ready
  logic [3:0] write_strobe = 4'hF;
  longint accept_cycle;
  longint accept_edges;
  longint response_cycle;
  longint cfg_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // Holds a response that the bench is not yet ready to take, and checks that it stays.
  task automatic hold_response(input bit write, input logic [33:0] first);
    for (int held = 0; held < response_delay; held++) begin
      @(posedge cfg_clk);
      if (cfg_reset_on) begin
        return;
      end
      if (write ? !(axi_bvalid && {32'h0, axi_bresp} == first) : !(axi_rvalid && {axi_rresp, axi_rdata} == first)) begin
        fail($sformatf("%s response changed or withdrawn before its handshake", write ? "write" : "read"));
      end
    end
    @(negedge clk);
    if (write) begin
      axi_bready = 1'b1;
    end else begin
      axi_rready = 1'b1;
    end
  endtask

  task automatic axi_claim();
    while (axi_busy) begin
      @(posedge cfg_clk);
    end
    axi_busy = 1'b1;
  endtask

  // Requests are driven on a falling clk edge, which is never a cfg_clk edge, and responses are
  // sampled on rising cfg_clk edges. With at_once set the request is driven at once: the caller
  // is on a falling edge just after a response or a reset release.
  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output int response,
                           input bit at_once = 1'b0);
    int waited;
    bit taken;
    axi_claim();
    if (!at_once) begin
      @(posedge cfg_clk);
      @(negedge clk);
    end
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = write_strobe;
    axi_wvalid = 1'b1;
    axi_bready = response_delay == 0;
    response = ABORTED;
    taken = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_reset_on) begin
        break;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h has no response", address));
        break;
      end
      if (!taken) begin
        if (axi_bvalid) begin
          fail("axi_bvalid without a write");
        end
        if (axi_awready !== axi_wready) begin
          fail($sformatf("write to 0x%03h: axi_awready %b with axi_wready %b", address, axi_awready, axi_wready));
        end
        if (axi_awready && axi_wready) begin
          taken = 1'b1;
          @(negedge clk);
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
      end else if (axi_bvalid && !axi_bready) begin
        hold_response(1'b1, {32'h0, axi_bresp});
      end else if (axi_bvalid) begin
        response = int'(axi_bresp);
        break;
      end
    end
    response_cycle = cycle;
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output int response,
                          input bit at_once = 1'b0);
    int waited;
    bit taken;
    axi_claim();
    if (!at_once) begin
      @(posedge cfg_clk);
      @(negedge clk);
    end
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = response_delay == 0;
    response = ABORTED;
    data = '0;
    taken = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_reset_on) begin
        break;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h has no response", address));
        break;
      end
      if (!taken) begin
        if (axi_rvalid) begin
          fail("axi_rvalid without a read");
        end
        if (axi_arready) begin
          taken = 1'b1;
          accept_cycle = cycle;
          accept_edges = cfg_edges;
          @(negedge clk);
          axi_arvalid = 1'b0;
        end
      end else if (axi_rvalid && !axi_rready) begin
        hold_response(1'b0, {axi_rresp, axi_rdata});
      end else if (axi_rvalid) begin
        response = int'(axi_rresp);
        data = axi_rdata;
        break;
      end
    end
    response_cycle = cycle;
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    axi_busy = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      ABORTED: return "no response";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input int expected);
    int response;
    axi_write(address, data, response);
    if (response != expected) begin
      fail($sformatf("write 0x%08h to 0x%03h answered %s, expected %s", data, address,
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input int expected_response,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    int response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != expected_response) begin
      fail($sformatf("read of 0x%03h answered %s, expected %s", address, response_name(response),
                     response_name(expected_response)));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of 0x%03h answered %s", address, response_name(response)));
    end
  endtask

  task automatic write_entry(input int entry, input logic [63:0] value);
    write_expect(TABLE_BASE + 13'(8 * entry), value[31:0], OKAY);
    write_expect(TABLE_BASE + 13'(8 * entry + 4), value[63:32], OKAY);
    table_current[entry] = value;
  endtask

  task automatic write_table_upfront();
    for (int record = 0; record < table_total; record++) begin
      if (table_tag[record] == 0) begin
        write_entry(table_entry[record], table_value[record]);
      end
    end
  endtask

  task automatic write_table_after_arming();
    for (int record = 0; record < table_total; record++) begin
      if (table_tag[record] == AFTER_ARMING) begin
        write_entry(table_entry[record], table_value[record]);
      end
    end
  endtask

  // Entries tagged with a shot are written once that shot's marker has been sent.
  task automatic table_writer();
    for (int record = 0; record < table_total; record++) begin
      if (table_tag[record] != 0 && table_tag[record] != AFTER_ARMING) begin
        wait (shots_started >= table_tag[record]);
        write_entry(table_entry[record], table_value[record]);
      end
    end
    table_writer_done = 1'b1;
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit);
    logic [31:0] data;
    for (int poll = 0; poll < limit; poll++) begin
      read_register(STATUS, data);
      if (data[bit_index] == level) begin
        return;
      end
      wait_cycles(32);
    end
    fail($sformatf("STATUS bit %0d did not become %0d", bit_index, level));
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
    logic [31:0] data;
    read_register(STATUS, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", when, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] firing_value(input int completed, input int number);
    return {16'(completed), 5'd0, 11'(number)};
  endfunction

  // Polls FIRING until the count of completed firings reaches completed.
  task automatic wait_firings(input int completed, input int limit, input string when);
    logic [31:0] data;
    for (int poll = 0; poll < limit; poll++) begin
      read_register(FIRING, data);
      if (int'(data[31:16]) >= completed) begin
        return;
      end
      wait_cycles(64);
    end
    fail($sformatf("%s: FIRING 0x%08h, %0d completed firings expected", when, data, completed));
  endtask

  task automatic arm(input int epoch);
    if (epoch_write[epoch]) begin
      write_expect(N_ECHO, 32'(epoch_n_echo[epoch]), OKAY);
    end
    write_expect(CTRL, 32'h1, OKAY);
    wait_status(ARMED_BIT, 1'b1, 40);
  endtask

  task automatic stop_run();
    write_expect(CTRL, 32'h0, OKAY);
  endtask

  task automatic wait_idle();
    wait_status(ARMED_BIT, 1'b0, 400);
    check_status(32'h0, 32'h1 << BUSY_BIT, "idle");
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic assert_cfg_reset();
    @(negedge clk);
    cfg_reset_on = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    cfg_rst_n = 1'b0;
  endtask

  // The first access after a reset is driven together with the release. edges counts the cfg_clk
  // edges from the release to the one that takes the read.
  task automatic read_at_release(input logic [12:0] address, output logic [31:0] data, output int response,
                                 output int edges);
    longint start;
    start = cfg_edges;
    axi_read(address, data, response, 1'b1);
    edges = int'(accept_edges - start) + 1;
  endtask

  task automatic start_of_run();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_reset_on = 1'b1;
    repeat (16) @(posedge clk);
    monitor_on = 1'b1;
    wait_cycles(4);
    release_cfg_reset_with_read(ID, ID_VALUE);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_out_of_reset(STATUS);
  endtask

  task automatic release_cfg_reset_with_read(input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int response;
    int edges;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_reset_on = 1'b0;
    read_at_release(address, data, response, edges);
    if (response != OKAY || data !== expected) begin
      fail($sformatf("first access after configuration reset: read of 0x%03h answered %s with 0x%08h",
                     address, response_name(response), data));
    end
    // two edges release the synchronizer, so the read is taken at the third edge, or the fourth
    // where the ready output is registered
    if (edges < 3 || edges > 4) begin
      fail($sformatf("first access after configuration reset taken at cfg_clk edge %0d after the release", edges));
    end
  endtask

  // Polls PORT_STATUS until core_in_reset clears, then accesses a core register in the next cycle.
  task automatic wait_core_out_of_reset(input logic [12:0] core_address, input logic [31:0] expected = '0,
                                        input logic [31:0] mask = '0);
    logic [31:0] data;
    int response;
    int polls;
    polls = 0;
    do begin
      axi_read(PORT_STATUS, data, response, polls > 0);
      polls++;
      if (response != OKAY) begin
        fail($sformatf("PORT_STATUS answered %s", response_name(response)));
      end
    end while (data[CORE_IN_RESET_BIT] && polls < 64);
    if (data[CORE_IN_RESET_BIT]) begin
      fail("core_in_reset stays set");
    end
    axi_read(core_address, data, response, 1'b1);
    if (response != OKAY || (data & mask) !== (expected & mask)) begin
      fail($sformatf("first core access after core reset: read of 0x%03h answered %s with 0x%08h", core_address,
                     response_name(response), data));
    end
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] data;
    longint completion_cycle [34];
    realtime completion_ns [34];
    longint below_cycle;
    int period;
    int longest;
    int polls;
    realtime idle_start_ns;
    realtime idle_end_ns;
    watchdog_cycles = 80000;
    write_table_upfront();
    arm(0);
    release_shot(0);
    longest = 0;
    below_cycle = 0;
    for (int firing = 0; firing < 34; firing++) begin
      wait_shot_started(firing);
      wait (cycle >= shot_start_cycle[firing] + 1000);
      polls = 0;
      forever begin
        read_register(FIRING, data);
        polls++;
        if (int'(data[31:16]) >= firing + 1 || polls > 400) begin
          break;
        end
        if (firing == 31) begin
          below_cycle = cycle;
        end
      end
      completion_cycle[firing] = cycle;
      completion_ns[firing] = $realtime;
      if (data !== firing_value(firing + 1, firing)) begin
        fail($sformatf("FIRING 0x%08h after firing %0d", data, firing));
      end
      read_register(PERIOD, data);
      period = int'(data[15:0]);
      if (firing == 0 && period != 0) begin
        fail($sformatf("PERIOD %0d after the first completion", period));
      end
      if (firing >= 2) begin
        if (period != FIRING_PERIOD) begin
          fail($sformatf("PERIOD %0d after firing %0d", period, firing));
        end
        if (period > longest) begin
          longest = period;
        end
        if (completion_cycle[firing] - completion_cycle[firing - 1] > 1200) begin
          fail($sformatf("firing %0d completed %0d cycles after the one before", firing,
                         completion_cycle[firing] - completion_cycle[firing - 1]));
        end
      end
    end
    if (first_word_cycle < 0 || first_word_cycle <= below_cycle) begin
      fail($sformatf("first word at cycle %0d, before firing 31 completed (seen running at %0d)",
                     first_word_cycle, below_cycle));
    end
    wait_groups(1);

    // silent interval
    wait_cycles(100);
    idle_start_ns = $realtime;
    wait_cycles(5000);
    idle_end_ns = $realtime;
    check_status(32'h1 << ARMED_BIT, 32'h0000_030F, "silent interval");
    $display("FIGURE firing_cycles %0d", longest);
    $display("FIGURE full_start_ns %0.1f", completion_ns[1]);
    $display("FIGURE full_end_ns %0.1f", completion_ns[33]);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);

    stop_run();
    wait_groups(2);
    wait_idle();
    check_status(32'h1 << MISSING_BIT, 32'hFFFF_FFFF, "after the drain");
    read_expect(FIRING, firing_value(34, 33), OKAY);
  endtask

  task automatic test_stall();
    logic [31:0] data;
    int response;
    int entry;
    bit refused;
    longint stall_end;
    watchdog_cycles = 60000;
    write_table_upfront();
    fork
      table_writer();
    join_none
    arm(0);
    release_shot(0);
    wait_words(0, 64);
    tready_mode = TREADY_LOW;
    stall_end = cycle + FIRING_PERIOD;
    if (!table_writer_done) begin
      fail("table not complete before the stall");
    end
    entry = 0;
    while (cycle < stall_end - 64) begin
      axi_read(TABLE_BASE + 13'(8 * entry + 4), data, response);
      check_table_read(entry, 1'b1, response, data, refused);
      if (refused) begin
        fail("table read refused during the stall");
      end
      entry = (entry + 37) % TABLE_ENTRIES;
    end
    wait (cycle >= stall_end);
    tready_mode = TREADY_HIGH;
    wait_groups(1);
    wait_shot_done(35);
    wait_cycles(200);
    check_status(32'h1 << ARMED_BIT, 32'h0000_010F, "after the stall");

    // Random line_tready goes into the drain, which takes no input: in a firing with input every
    // lost step adds to the backlog that the full-period stall has already left. The pauses at
    // the end leave the last words in the output register and the skid register.
    stop_run();
    wait_words(1, 1);
    tready_mode = TREADY_MOSTLY;
    wait_words(1, 200);
    tready_mode = TREADY_BURSTY;
    wait_words(1, 480);
    tready_mode = TREADY_HIGH;
    pause_after_word[505] = 1'b1;
    pause_after_word[509] = 1'b1;
    wait_groups(2);
    pause_after_word[505] = 1'b0;
    pause_after_word[509] = 1'b0;
    wait_idle();
    check_status(32'h1 << MISSING_BIT, 32'hFFFF_FFFF, "after the drain");
    read_expect(FIRING, firing_value(36, 35), OKAY);
  endtask

  // Firing 32 of the group starting at shot first stands in its input-free tail while markers
  // 33 to 40 fill the echo buffer and the burst of markers after them is dropped.
  task automatic stall_and_burst(input int first, input int group, input int completed);
    wait_words(group, 64);
    tready_mode = TREADY_LOW;
    read_expect(PERIOD, 32'(FIRING_PERIOD), OKAY);
    release_shot(first + 33);
    wait_shot_done(first + 40);
    wait_cycles(60);
    check_status(32'h301, 32'h307, "after the overflow cut of firing 40");
    read_expect(FIRING, firing_value(completed, 31), OKAY);
    release_shot(first + 41);
    wait_shot_done(first + 41);
    wait_cycles(60);
    read_expect(FIRING, firing_value(completed, 31), OKAY);
    tready_mode = TREADY_HIGH;

    // the cut firing 40 runs to its end with no header after it
    wait_firings(completed + 9, 200, "after the stall");
    read_expect(FIRING, firing_value(completed + 9, 40), OKAY);
    read_expect(PERIOD, 32'd1072, OKAY);
    check_status(32'h109, 32'h30D, "after the stored firings");
  endtask

  task automatic test_overflow();
    watchdog_cycles = 125000;
    write_table_upfront();
    fork
      table_writer();
    join_none
    arm(0);
    release_shot(0);

    // firings 41 to 1374 are dropped, and firing 1375 closes the frame
    stall_and_burst(0, 0, 32);
    release_shot(42);
    wait_firings(42, 40, "after the last firing of the frame");
    read_expect(FIRING, firing_value(42, FRAME_FIRINGS - 1), OKAY);

    // group 0 of the next frame, then a whole frame of markers is dropped
    write_expect(STATUS, 32'hF, OKAY);
    wait_shot_done(74);
    stall_and_burst(43, 3, 74);
    release_shot(85);
    wait_firings(84, 40, "after the firing that follows the lost frame");
    read_expect(FIRING, firing_value(84, 41), OKAY);
    stop_run();
    wait_groups(6);
    wait_idle();

    // framing is left out: whether the dropped one-sample echoes set it is not specified
    check_status(32'h9, 32'hFFFF_FFFD, "after the drain");
    write_expect(STATUS, 32'h9, OKAY);
    check_status(32'h0, 32'hFFFF_FFFD, "after clearing overflow and missing");
  endtask

  task automatic test_stop();
    watchdog_cycles = 75000;
    write_table_upfront();
    fork
      table_writer();
    join_none

    // every group here leaves in a drain, so pauses near its end add no backlog
    pause_after_word[502] = 1'b1;
    pause_after_word[509] = 1'b1;
    pause_after_word[510] = 1'b1;

    // a complete group drained with no further input
    arm(0);
    release_shot(0);
    wait_shot_started(31);
    wait_cycles(200);
    stop_run();
    wait_groups(1);
    wait_idle();
    check_status(32'h0, 32'hFFFF_FFFF, "after the first drain");
    read_expect(FIRING, firing_value(32, 31), OKAY);

    // short and long echoes, then run cleared and set again at once
    arm(1);
    release_shot(33);
    wait_shot_done(35);
    wait_cycles(100);
    stop_run();
    write_expect(CTRL, 32'h1, OKAY);
    wait_words(1, 100);
    release_shot(36);
    wait_groups(2);
    wait_cycles(300);
    check_status(32'h1 << ARMED_BIT, 32'h1 << ARMED_BIT, "rearmed after the drain");
    read_expect(FIRING, 32'h0, OKAY);

    // run cleared early in an echo whose AFE pauses twice
    release_shot(37);
    wait_shot_started(38);
    wait_cycles(20);
    stop_run();
    wait_groups(3);
    wait_idle();
    check_status(32'hA, 32'hFFFF_FFFF, "after the third drain");
    read_expect(FIRING, firing_value(2, 1), OKAY);

    // markers faster than the array overflow the echo buffer; run clears with no further marker
    arm(3);
    release_shot(39);
    wait_shot_done(48);
    wait_cycles(8);
    stop_run();
    wait_groups(4);
    wait_idle();
    check_status(32'hB, 32'hFFFF_FFFF, "after the overflow drain");
  endtask

  task automatic check_table_read(input int entry, input bit upper, input int response, input logic [31:0] data,
                                  output bit refused);
    logic [31:0] expected;
    expected = upper ? table_current[entry][63:32] : table_current[entry][31:0];
    refused = response == SLVERR;
    if (response == SLVERR) begin
      if (data !== 32'h0) begin
        fail($sformatf("refused table read gave 0x%08h", data));
      end
    end else if (response != OKAY || data !== expected) begin
      fail($sformatf("table read of entry %0d answered %s with 0x%08h, expected 0x%08h", entry,
                     response_name(response), data, expected));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int response;
    int refusals;
    bit refused;
    longint reset_cycle;
    int entry;
    watchdog_cycles = 30000;
    adc_noise = 1'b1;
    write_table_upfront();
    arm(0);
    release_shot(0);

    // firing 1 is cut short and firing 2 misses the window before the reset
    wait_shot_started(3);
    wait_firings(3, 40, "before the core reset");
    read_expect(FIRING, firing_value(3, 2), OKAY);
    check_status(32'h10E, 32'h10F, "before the core reset");
    read_register(PERIOD, data);
    if (data == 32'h0) begin
      fail("PERIOD 0 after three firings");
    end

    // core reset in the middle of firing 3, while pair-table reads run back to back
    refusals = 0;
    reset_cycle = -1;
    fork
      begin
        for (int read = 0; read < 24; read++) begin
          entry = 64 * (read / 8) + read % 8;
          axi_read(TABLE_BASE + 13'(8 * entry), data, response, read > 0);
          check_table_read(entry, 1'b0, response, data, refused);
          refusals += int'(refused);
          if (!refused && reset_cycle >= 0 && response_cycle > reset_cycle + 40) begin
            fail("table read answered OKAY well inside the core reset");
          end
        end
      end
      begin
        repeat (20) @(posedge cfg_clk);
        assert_core_reset();
        reset_cycle = cycle;
      end
    join
    if (refusals == 0) begin
      fail("no table read was refused during the core reset");
    end
    $display("reset_core: %0d of 24 table reads refused around the core reset", refusals);
    if (refusals == 24) begin
      fail("every table read was refused, none ran before the core reset");
    end

    // core resources refused, configuration registers served
    read_expect(STATUS, 32'h0, SLVERR);
    read_expect(FIRING, 32'h0, SLVERR);
    read_expect(CTRL, 32'h1, OKAY);
    read_expect(ID, ID_VALUE, OKAY);
    read_expect(PORT_STATUS, 32'h1 << CORE_IN_RESET_BIT | 32'h1 << CORE_ERROR_BIT, OKAY);
    write_expect(TABLE_BASE, 32'h0123_4567, SLVERR);
    write_expect(TABLE_BASE + 13'd4, 32'h89AB_CDEF, SLVERR);
    if (rst_n !== 1'b0) begin
      fail("core reset ended before the checks inside it");
    end

    // release, with a table read in the first cycle after it
    @(negedge clk);
    rst_n = 1'b1;
    axi_read(TABLE_BASE + 13'd4, data, response, 1'b1);
    check_table_read(0, 1'b1, response, data, refused);
    wait_core_out_of_reset(TABLE_BASE, table_current[0][31:0], 32'hFFFF_FFFF);
    read_expect(TABLE_BASE, table_current[0][31:0], OKAY);
    read_expect(TABLE_BASE + 13'd4, table_current[0][63:32], OKAY);
    write_expect(PORT_STATUS, 32'h1 << CORE_ERROR_BIT, OKAY);
    read_expect(PORT_STATUS, 32'h0, OKAY);

    // the reset cleared STATUS, FIRING and PERIOD
    check_status(32'h0, 32'hFFFF_FFFF, "after the core reset");
    read_expect(FIRING, 32'h0, OKAY);
    read_expect(PERIOD, 32'h0, OKAY);

    // run stays set but the core waits for it to be written 0 and then 1
    write_expect(CTRL, 32'h1, OKAY);
    wait_shot_done(5);
    wait_cycles(1200);
    check_status(32'h0, 32'hFFFF_FFFF, "with run still set");
    read_expect(FIRING, 32'h0, OKAY);
    stop_run();
    arm(1);
    release_shot(6);
    wait_shot_done(8);
    wait_cycles(1200);
    stop_run();

    // core reset while the drain streams
    wait_words(0, 100);
    assert_core_reset();
    wait_cycles(30);
    stream_cut_by_reset();
    @(negedge clk);
    rst_n = 1'b1;
    axi_read(STATUS, data, response, 1'b1);
    if (response != SLVERR && response != OKAY) begin
      fail($sformatf("STATUS read at the end of the core reset answered %s", response_name(response)));
    end
    wait_core_out_of_reset(STATUS);
    check_status(32'h0, 32'hFFFF_FFFF, "after the second core reset");
    read_expect(FIRING, 32'h0, OKAY);
    read_expect(PERIOD, 32'h0, OKAY);

    arm(2);
    release_shot(9);
    wait_shot_done(10);
    wait_cycles(1200);
    read_expect(FIRING, firing_value(2, 1), OKAY);
    stop_run();
    wait_groups(2);
    wait_idle();

    // window_miss is left out: the drain may run the lanes on firing 2's entries
    check_status(32'h8, 32'hFFFF_FFFB, "after the last drain");

    // short core resets that meet a pair-table read at each point of its way to the core and
    // back; the first core access after each must find the crossing empty
    refusals = 0;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          axi_read(TABLE_BASE + 13'(8 * offset), data, response);
          check_table_read(offset, 1'b0, response, data, refused);
          refusals += int'(refused);
        end
        begin
          repeat (offset + 1) @(posedge cfg_clk);
          assert_core_reset();
          wait_cycles(6);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_core_out_of_reset(TABLE_BASE + 13'(8 * offset + 4), table_current[offset][63:32], 32'hFFFF_FFFF);
      read_expect(TABLE_BASE + 13'(8 * offset), table_current[offset][31:0], OKAY);
    end
    $display("reset_core: %0d of 8 table reads under way refused by short core resets", refusals);
    write_expect(PORT_STATUS, 32'h1 << CORE_ERROR_BIT, OKAY);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    int response;
    watchdog_cycles = 20000;
    adc_noise = 1'b1;
    write_table_upfront();
    arm(0);
    release_shot(0);

    // configuration reset in the middle of firing 2, with a read under way
    wait_shot_started(2);
    wait_cycles(300);
    fork
      begin
        axi_read(STATUS, data, response);
        if (response != ABORTED && response != OKAY) begin
          fail($sformatf("read under way at the configuration reset answered %s", response_name(response)));
        end
      end
      begin
        @(posedge cfg_clk);
        assert_cfg_reset();
      end
    join
    repeat (12) @(posedge cfg_clk);
    release_cfg_reset_with_read(N_ECHO, 32'(N_ECHO_DEFAULT));
    read_expect(CTRL, 32'h0, OKAY);
    read_expect(PORT_STATUS, 32'h0, OKAY);
    read_expect(ID, ID_VALUE, OKAY);

    // the core finishes firing 2 and drains
    wait_groups(1);
    wait_idle();
    check_status(32'h8, 32'hFFFF_FFFF, "after the drain that the configuration reset started");
    read_expect(FIRING, firing_value(3, 2), OKAY);
    arm(1);
    release_shot(4);
    wait_shot_done(5);
    wait_cycles(1200);
    stop_run();
    wait_groups(2);
    wait_idle();

    // configuration resets that meet a pair-table read at each point of its way to the core and
    // back; the read at the release must find the crossing empty
    for (int offset = 0; offset < 7; offset++) begin
      fork
        begin
          axi_read(TABLE_BASE + 13'(8 * offset + 4), data, response);
          if (response != ABORTED && (response != OKAY || data !== table_current[offset][63:32])) begin
            fail($sformatf("table read under way at the configuration reset answered %s with 0x%08h",
                           response_name(response), data));
          end
        end
        begin
          repeat (offset + 1) @(posedge cfg_clk);
          assert_cfg_reset();
        end
      join
      repeat (4) @(posedge cfg_clk);
      release_cfg_reset_with_read(TABLE_BASE + 13'(8 * offset + 8), table_current[offset + 1][31:0]);
      read_expect(TABLE_BASE + 13'(8 * offset + 4), table_current[offset][63:32], OKAY);
    end
    read_expect(PORT_STATUS, 32'h0, OKAY);
  endtask

  // The write response is held for three cycles, in which the read must still wait.
  task automatic same_cycle_write_read(input logic [12:0] address, input logic [31:0] value);
    int waited;
    int state;
    int held;
    axi_claim();
    @(posedge cfg_clk);
    @(negedge clk);
    axi_bready = 1'b0;
    held = 0;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    state = 0;
    waited = 0;
    while (state < 4 && waited < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
      case (state)
        0: begin
          if (axi_arready) begin
            fail("read taken before the write presented in the same cycle");
          end
          if (axi_awready && axi_wready) begin
            state = 1;
            @(negedge clk);
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
          end
        end
        1: begin
          if (axi_arready) begin
            fail("read taken before the write response");
          end
          if (axi_bvalid) begin
            if (axi_bresp != 2'd0) begin
              fail("same-cycle write refused");
            end
            held++;
            if (held == 3) begin
              state = 2;
              @(negedge clk);
              axi_bready = 1'b1;
            end
          end
        end
        2: begin
          if (axi_arready) begin
            state = 3;
            @(negedge clk);
            axi_arvalid = 1'b0;
          end
        end
        default: begin
          if (axi_rvalid) begin
            if (axi_rresp != 2'd0 || axi_rdata !== value) begin
              fail($sformatf("same-cycle read gave 0x%08h, expected the written 0x%08h", axi_rdata, value));
            end
            state = 4;
          end
        end
      endcase
    end
    if (state < 4) begin
      fail($sformatf("same-cycle write and read stopped in state %0d", state));
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_busy = 1'b0;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [12:0] lower;
    logic [12:0] other;
    int response;
    logic [12:0] unmapped [4];
    logic [12:0] past_table [5];
    int aliases [6];  // entries that a decode of fewer address bits would reach
    logic [31:0] bad_n_echo [7];
    logic [31:0] register_value [7];
    logic [31:0] window_value [8];
    logic [12:0] address;
    int entry;
    watchdog_cycles = 20000;
    adc_noise = 1'b1;

    // register map after reset, with responses held for a few cycles
    response_delay = 3;
    read_expect(ID, ID_VALUE, OKAY);
    read_expect(ID | 13'h3, ID_VALUE, OKAY);
    read_expect(CTRL, 32'h0, OKAY);
    read_expect(N_ECHO, 32'(N_ECHO_DEFAULT), OKAY);
    read_expect(STATUS, 32'h0, OKAY);
    read_expect(PORT_STATUS, 32'h0, OKAY);
    read_expect(FIRING, 32'h0, OKAY);
    read_expect(PERIOD, 32'h0, OKAY);
    unmapped = '{13'h01C, 13'h020, 13'h400, 13'hFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, DECERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, DECERR);
    end

    // read-only registers and fields take writes with OKAY and keep their values
    write_expect(ID, 32'h0, OKAY);
    read_expect(ID, ID_VALUE, OKAY);
    write_expect(FIRING, 32'hFFFF_FFFF, OKAY);
    read_expect(FIRING, 32'h0, OKAY);
    write_expect(PERIOD, 32'hFFFF_FFFF, OKAY);
    read_expect(PERIOD, 32'h0, OKAY);
    write_expect(CTRL, 32'hFFFF_FFFE, OKAY);
    read_expect(CTRL, 32'h0, OKAY);
    write_expect(PORT_STATUS, 32'hFFFF_FFFF, OKAY);
    read_expect(PORT_STATUS, 32'h0, OKAY);

    // N_ECHO range over the whole word
    bad_n_echo = '{32'd0, 32'd497, 32'd511, 32'h0000_0201, 32'h0000_0400, 32'h0001_0010, 32'h8000_01F0};
    foreach (bad_n_echo[i]) begin
      write_expect(N_ECHO, bad_n_echo[i], SLVERR);
    end
    read_expect(N_ECHO, 32'(N_ECHO_DEFAULT), OKAY);
    write_expect(N_ECHO, 32'd496, OKAY);
    read_expect(N_ECHO, 32'd496, OKAY);
    write_expect(N_ECHO, 32'd1, OKAY);
    read_expect(N_ECHO, 32'd1, OKAY);

    // byte strobes are ignored
    write_strobe = 4'h0;
    write_expect(N_ECHO, 32'd400, OKAY);
    read_expect(N_ECHO, 32'd400, OKAY);
    write_strobe = 4'h1;
    write_expect(CTRL, 32'h0, OKAY);
    write_strobe = 4'hF;
    response_delay = 0;
    same_cycle_write_read(N_ECHO, 32'd77);
    read_expect(N_ECHO, 32'd77, OKAY);

    // addresses past the last entry answer DECERR and reach no entry that a short decode would
    // alias them to; entries 0, 128 and 256 belong to firing 0 and are written with the table
    write_table_upfront();
    aliases = '{0, 127, 128, 255, 256, TABLE_ENTRIES - 1};
    foreach (aliases[i]) begin
      if (aliases[i] % 64 == 63) begin
        write_entry(aliases[i], {32'hA5A5_0000 | 32'(i), 32'h5A5A_0000 | 32'(aliases[i])});
      end
    end
    past_table = '{TABLE_END, TABLE_END + 13'd4, TABLE_END + 13'h0F8, TABLE_END + 13'h0FC, 13'h1FFC};
    foreach (past_table[i]) begin
      read_expect(past_table[i], 32'h0, DECERR, 32'h0);
      write_expect(past_table[i], 32'hFFFF_FFFF, DECERR);
    end
    foreach (aliases[i]) begin
      read_expect(TABLE_BASE + 13'(8 * aliases[i]), table_current[aliases[i]][31:0], OKAY);
      read_expect(TABLE_BASE + 13'(8 * aliases[i] + 7), table_current[aliases[i]][63:32], OKAY);
    end

    // a staged lower word is not read back; the upper word takes the last lower word, whatever
    // entry it was addressed to, and the other entry keeps its value
    lower = TABLE_BASE + 13'(8 * stage_entry);
    other = TABLE_BASE + 13'(8 * stage_other_entry);
    write_expect(lower, stage_first_lower, OKAY);
    read_expect(lower, table_current[stage_entry][31:0], OKAY);
    read_expect(lower + 13'd4, table_current[stage_entry][63:32], OKAY);
    write_expect(other, stage_second_lower, OKAY);
    read_expect(other, table_current[stage_other_entry][31:0], OKAY);
    write_expect(lower + 13'd4, stage_upper, OKAY);
    table_current[stage_entry] = {stage_upper, stage_second_lower};
    read_expect(lower, stage_second_lower, OKAY);
    read_expect(lower + 13'd4, stage_upper, OKAY);
    read_expect(other, table_current[stage_other_entry][31:0], OKAY);
    read_expect(other + 13'd4, table_current[stage_other_entry][63:32], OKAY);

    // firing 0's entries of lane 1 are written once armed, and firing 3's while firing 0 runs;
    // N_ECHO written while armed waits for the next arming
    arm(0);
    write_expect(STATUS, 32'h0000_0300, OKAY);
    check_status(32'h1 << ARMED_BIT, 32'hFFFF_FFFF, "armed, after writing the read-only bits");
    write_expect(N_ECHO, 32'd300, OKAY);
    write_table_after_arming();
    fork
      table_writer();
    join_none
    release_shot(0);
    wait_shot_done(4);
    wait_cycles(1200);
    read_expect(FIRING, firing_value(5, 4), OKAY);
    write_expect(FIRING, 32'h0, OKAY);
    read_expect(FIRING, firing_value(5, 4), OKAY);

    // the jittered echo of firing 2 can leave the array behind, so firing 4 may follow at once
    read_register(PERIOD, data);
    if (data < 32'd1072 || data > 32'(FIRING_PERIOD)) begin
      fail($sformatf("PERIOD %0d after firing 4", data));
    end
    write_expect(PERIOD, 32'h0, OKAY);
    read_expect(PERIOD, data, OKAY);
    stop_run();
    wait_groups(1);
    wait_idle();
    if (!table_writer_done) begin
      fail("table update not written");
    end
    read_expect(N_ECHO, 32'd300, OKAY);

    // sticky status bits, cleared by writing 1
    check_status(32'hA, 32'hFFFF_FFFF, "after the drain");

    // register offsets repeated in the table window reach only entries 0 to 3
    // The values set run, give a legal N_ECHO and clear every sticky bit if a short decode lets
    // them through, and none of them matches a register.
    window_value = '{32'h6C3F_0E01, 32'h0000_0123, 32'h3C5A_F00F, 32'h9E37_0001,
                     32'h1357_9BDF, 32'h2468_ACE0, 32'h0F1E_2D3C, 32'h4B5A_6978};
    foreach (register_value[i]) begin
      read_register(13'(4 * i), register_value[i]);
    end
    foreach (window_value[word]) begin
      entry = word / 2;
      address = TABLE_BASE + 13'(4 * word);
      write_expect(address, window_value[word], OKAY);
      if (word < 7) begin
        read_expect(13'(4 * word), register_value[word], OKAY);
      end
      if (word % 2 == 0) begin
        read_expect(address, table_current[entry][31:0], OKAY);
      end else begin
        table_current[entry] = {window_value[word], window_value[word - 1]};
        read_expect(address - 13'd4, table_current[entry][31:0], OKAY);
        read_expect(address, table_current[entry][63:32], OKAY);
      end
    end
    check_status(32'hA, 32'hFFFF_FFFF, "after the table window writes");

    write_expect(STATUS, 32'h0, OKAY);
    check_status(32'hA, 32'hFFFF_FFFF, "after writing 0");
    write_expect(STATUS, 32'h1 << FRAMING_BIT, OKAY);
    check_status(32'h8, 32'hFFFF_FFFF, "after clearing framing");
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    check_status(32'h0, 32'hFFFF_FFFF, "after clearing all");
  endtask

  task automatic test_window_miss();
    watchdog_cycles = 15000;
    adc_noise = 1'b1;
    write_table_upfront();
    arm(0);
    release_shot(0);
    wait_shot_started(1);
    wait (cycle >= shot_start_cycle[1] + 1500);
    read_expect(FIRING, firing_value(2, 1), OKAY);
    check_status(32'h100, 32'h10F, "after misses outside the aperture");
    release_shot(2);
    wait_shot_started(2);
    wait (cycle >= shot_start_cycle[2] + 1500);
    read_expect(FIRING, firing_value(3, 2), OKAY);
    check_status(32'h104, 32'h10F, "after misses inside the aperture");
    write_expect(STATUS, 32'h1 << WINDOW_MISS_BIT, OKAY);
    check_status(32'h100, 32'h10F, "after clearing window_miss");
    stop_run();
    wait_groups(1);
    wait_idle();
    check_status(32'h8, 32'hFFFF_FFFF, "after the drain");
  endtask

  task automatic test_full_scale();
    watchdog_cycles = 20000;
    adc_noise = 1'b1;
    write_table_upfront();
    arm(0);
    release_shot(0);
    wait_shot_started(1);
    wait (cycle >= shot_start_cycle[1] + 500);
    check_status(32'h3 << ARMED_BIT, 32'h3 << ARMED_BIT, "during a firing");
    wait_shot_done(4);
    wait_cycles(1200);
    read_expect(FIRING, firing_value(5, 4), OKAY);
    stop_run();
    wait_groups(1);
    wait_idle();
    check_status(32'h8, 32'hFFFF_FFFF, "after the drain");
  endtask

  // Three armings of 2, 3 and 2 firings, each drained right after its last firing. The first
  // follows the core reset and the others a drain, and all three keep the same beat timing.
  task automatic test_timing();
    int firings [3];
    int first;
    watchdog_cycles = 25000;
    firings = '{2, 3, 2};
    write_table_upfront();
    first = 0;
    for (int epoch = 0; epoch < 3; epoch++) begin
      arm(epoch);
      release_shot(first);
      wait_shot_done(first + firings[epoch] - 1);
      stop_run();
      wait_groups(epoch + 1);
      wait_idle();
      read_expect(FIRING, firing_value(firings[epoch], firings[epoch] - 1), OKAY);
      read_expect(PERIOD, 32'd1072, OKAY);
      first += firings[epoch];
    end
    check_status(32'h1 << MISSING_BIT, 32'hFFFF_FFFF, "after the last drain");
    if (!beat_offset_set) begin
      fail("no timed beat");
    end
  endtask

  // MAIN
  initial begin : main
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    line_tready = 1'b1;
    for (int shot = 0; shot < MAX_SHOTS; shot++) begin
      shot_released[shot] = 1'b0;
      shot_start_cycle[shot] = 0;
    end
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      table_current[entry] = '0;
    end
    for (int word = 0; word < DEPTH; word++) begin
      pause_after_word[word] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_case();
    case_loaded = 1'b1;
    start_of_run();
    case (test_name)
      "workload": test_workload();
      "stall": test_stall();
      "overflow": test_overflow();
      "stop": test_stop();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "axi": test_axi();
      "window_miss": test_window_miss();
      "full_scale": test_full_scale();
      "timing": test_timing();
      default: fail("unknown test");
    endcase
    wait_cycles(1500);
    if (stream_group != group_total || stream_word != 0) begin
      fail($sformatf("stream ended in group %0d word %0d of %0d groups", stream_group, stream_word, group_total));
    end
    if (shots_done != shot_total) begin
      fail($sformatf("%0d of %0d shots sent", shots_done, shot_total));
    end
    $display("simulated %0d cycles, %0.1f us", cycle, $realtime / 1000.0);
    finish_run();
  end

  initial begin : watchdog
    wait (case_loaded);
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
