Lost-firing count (LOST_FIRINGS at 0x01C), the testbench part of ECO 1 on release 1.0. The overflow run goes on with five tests of the count, each from both resets with its own case.

diff -ru a/tb/sabf_tb.sv b/tb/sabf_tb.sv
--- a/tb/sabf_tb.sv	2026-12-21 01:32:09.452820155 +0000
+++ b/tb/sabf_tb.sv	2026-12-21 01:36:10.965936516 +0000
@@ -2,6 +2,7 @@
 
 // Self-checking testbench of sabf. Run with +test=NAME (and +cfg_phase=1 for the other cfg_clk
 // phase); the stimulus and expected stream come from tests/cases/NAME.hex (model/gen_cases.py).
+// The overflow run goes on with the lost-firing cases, each loaded in turn.
 module sabf_tb;
 
   // REGISTER MAP
@@ -12,6 +13,7 @@
   localparam logic [12:0] FIRING = 13'h010;
   localparam logic [12:0] PERIOD = 13'h014;
   localparam logic [12:0] ID = 13'h018;
+  localparam logic [12:0] LOST_FIRINGS = 13'h01C;
   localparam logic [12:0] TABLE_BASE = 13'h1000;
   localparam int N_ECHO_DEFAULT = 480;
 
@@ -127,6 +129,7 @@
   // Control variables start from their declarations, because gate-level runs fill every other
   // bench variable at random before the first procedure runs.
   string test_name;
+  string case_name;
   int errors = 0;
   bit finished = 1'b0;
   longint watchdog_cycles = 100000;
@@ -149,7 +152,7 @@
       return;
     end
     errors++;
-    $display("BENCH FAIL %s at cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
+    $display("BENCH FAIL %s at cycle %0d (%0.1f ns): %s", case_name, cycle, $realtime, message);
     if (errors >= 8) begin
       finish_run();
     end
@@ -185,6 +188,7 @@
   // CASE RECORDS
   logic [223:0] records [RECORDS];
   bit case_loaded = 1'b0;
+  int case_count = 0;
 
   int epoch_total = 0;
   int epoch_n_echo [16];
@@ -224,15 +228,40 @@
   logic [31:0] stage_second_lower;
   logic [31:0] stage_upper;
 
+  int lost_total = 0;
+  int lost_figure [16];  // LOST_FIRINGS readings in the order the test takes them
+  int lost_next = 0;
+
+  // The cases sit in tests/cases beside the bench's tb folder, so that a patched copy of the
+  // sources, which runs from the project's root, reads its own cases.
+  function automatic string case_folder();
+    string bench_file;
+    string own_path;
+    int tail;
+    bench_file = `__FILE__;
+    own_path = "tb/sabf_tb.sv";
+    tail = bench_file.len() - own_path.len();
+    if (tail < 0 || bench_file.substr(tail, bench_file.len() - 1) != own_path) begin
+      return "tests/cases/";
+    end
+    return {bench_file.substr(0, tail - 1), "tests/cases/"};
+  endfunction
+
   task automatic load_case();
     int words;
     logic [7:0] kind;
     string path;
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {case_folder(), case_name, ".hex"};
     for (int i = 0; i < RECORDS; i++) begin
       records[i] = '0;
     end
     $readmemh(path, records);
+    epoch_total = 0;
+    table_total = 0;
+    shot_total = 0;
+    group_total = 0;
+    lost_total = 0;
+    lost_next = 0;
     words = 0;
     stage_entry = -1;
     for (int i = 0; i < RECORDS; i++) begin
@@ -294,6 +323,10 @@
           stage_entry = int'(records[i][111:96]);
           stage_other_entry = int'(records[i][127:112]);
         end
+        8'h07: begin
+          lost_figure[lost_total] = int'(records[i][15:0]);
+          lost_total++;
+        end
         default: begin
           fail($sformatf("%s: record %0d has no known type", path, i));
           finish_run();
@@ -369,6 +402,7 @@
     int sample;
     int spacing;
     int repeats_left;
+    int source_case;
     bit active;
     longint marker_cycle;
     longint next_marker;
@@ -388,8 +422,19 @@
     next_marker = 0;
     jitter_random = '0;
     wait (case_loaded);
+    source_case = case_count;
     forever begin
       @(negedge clk);
+
+      // a later case of the run starts from its first shot
+      if (source_case != case_count) begin
+        source_case = case_count;
+        shot = 0;
+        repeats_left = 0;
+        active = 1'b0;
+        next_marker = 0;
+      end
+
       if (!active && shot < shot_total && cycle >= next_marker
           && (!shot_sync[shot] || shot_released[shot])) begin
         active = 1'b1;
@@ -1162,6 +1207,11 @@
     check_status(32'h9, 32'hFFFF_FFFD, "after the drain");
     write_expect(STATUS, 32'h9, OKAY);
     check_status(32'h0, 32'hFFFF_FFFD, "after clearing overflow and missing");
+
+    // both cuts and every dropped marker count, and the STATUS writes leave the count
+    check_lost("after the drain");
+    write_expect(LOST_FIRINGS, 32'h0, OKAY);
+    read_expect(LOST_FIRINGS, 32'h0, OKAY);
   endtask
 
   task automatic test_stop();
@@ -1553,7 +1603,8 @@
     read_expect(PORT_STATUS, 32'h0, OKAY);
     read_expect(FIRING, 32'h0, OKAY);
     read_expect(PERIOD, 32'h0, OKAY);
-    unmapped = '{13'h01C, 13'h020, 13'h400, 13'hFFC};
+    read_expect(LOST_FIRINGS, 32'h0, OKAY);
+    unmapped = '{13'h020, 13'h024, 13'h400, 13'hFFC};
     foreach (unmapped[i]) begin
       read_expect(unmapped[i], 32'h0, DECERR);
       write_expect(unmapped[i], 32'hFFFF_FFFF, DECERR);
@@ -1570,6 +1621,8 @@
     read_expect(CTRL, 32'h0, OKAY);
     write_expect(PORT_STATUS, 32'hFFFF_FFFF, OKAY);
     read_expect(PORT_STATUS, 32'h0, OKAY);
+    write_expect(LOST_FIRINGS, 32'hFFFF_FFFF, OKAY);
+    read_expect(LOST_FIRINGS, 32'h0, OKAY);
 
     // N_ECHO range over the whole word
     bad_n_echo = '{32'd0, 32'd497, 32'd511, 32'h0000_0201, 32'h0000_0400, 32'h0001_0010, 32'h8000_01F0};
@@ -1763,6 +1816,512 @@
     end
   endtask
 
+  // CASES IN SEQUENCE
+  // A case ends as a run does: the stream stops between groups, and every shot and figure of the
+  // case is used.
+  task automatic close_case();
+    wait_cycles(1500);
+    if (stream_group != group_total || stream_word != 0) begin
+      fail($sformatf("stream ended in group %0d word %0d of %0d groups", stream_group, stream_word, group_total));
+    end
+    if (shots_done != shot_total) begin
+      fail($sformatf("%0d of %0d shots sent", shots_done, shot_total));
+    end
+    if (lost_next != lost_total) begin
+      fail($sformatf("%0d of %0d LOST_FIRINGS figures read", lost_next, lost_total));
+    end
+  endtask
+
+  // A later case of a run starts from both resets, as the run did, and from its first shot and
+  // group. The pair table keeps its entries through the resets.
+  task automatic start_case(input string name);
+    watchdog_cycles = cycle + 2000;
+    $display("%s: starts at cycle %0d", name, cycle);
+    assert_cfg_reset();
+    rst_n = 1'b0;
+    wait_cycles(20);
+    release_cfg_reset_with_read(ID, ID_VALUE);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_out_of_reset(STATUS);
+
+    // bench state of the case
+    for (int shot = 0; shot < MAX_SHOTS; shot++) begin
+      shot_released[shot] = 1'b0;
+      shot_start_cycle[shot] = 0;
+    end
+    shots_started = 0;
+    shots_done = 0;
+    table_writer_done = 1'b0;
+    tready_mode = TREADY_HIGH;
+    stream_group = 0;
+    stream_word = 0;
+    first_word_cycle = -1;
+    beat_offset_set = 1'b0;
+    beat_late_group = -1;
+    case_name = name;
+    load_case();
+    case_count++;
+  endtask
+
+  // LOST-FIRING COUNT
+  int sweep_outcome [64];
+  longint sweep_latency [64];
+
+  task automatic read_lost(output int count);
+    logic [31:0] data;
+    read_register(LOST_FIRINGS, data);
+    if (data[31:16] !== 16'h0) begin
+      fail($sformatf("LOST_FIRINGS 0x%08h has bits 31 to 16 set", data));
+    end
+    count = int'(data[15:0]);
+  endtask
+
+  // Reads the count against the next figure of the case file, which the model gives.
+  task automatic check_lost(input string when);
+    int count;
+    read_lost(count);
+    if (lost_next >= lost_total) begin
+      fail($sformatf("%s: LOST_FIRINGS %0d, and the case file has no figure left", when, count));
+    end else if (count != lost_figure[lost_next]) begin
+      fail($sformatf("%s: LOST_FIRINGS %0d, expected %0d", when, count, lost_figure[lost_next]));
+    end
+    lost_next++;
+  endtask
+
+  // Group 0 streams in firing 32 until line_tready falls at word 64, in the firing's input-free
+  // tail. Markers 33 to 39 then fill the echo buffer, firing 40 is cut, and the array stays
+  // stopped, so each later marker is one loss.
+  task automatic stall_with_cut();
+    write_table_upfront();
+    arm(0);
+    release_shot(0);
+    wait_words(0, 64);
+    tready_mode = TREADY_LOW;
+    release_shot(2);
+    wait_shot_done(2);
+    wait_cycles(60);
+    if (!line_tvalid) begin
+      fail("no stream word held while line_tready is low");
+    end
+    check_status(32'h301, 32'h307, "after the overflow cut of firing 40");
+    check_lost("after the overflow cut of firing 40");
+  endtask
+
+  // A core reset ends the stall, and the count reads 0 in the first access after it.
+  task automatic end_stall();
+    assert_core_reset();
+    wait_cycles(30);
+    stream_cut_by_reset();
+    tready_mode = TREADY_HIGH;
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_out_of_reset(LOST_FIRINGS, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic drop_marker(input int shot);
+    release_shot(shot);
+    wait_shot_done(shot);
+    wait_cycles(40);
+  endtask
+
+  // Starts a write or a read in the clk cycle after a rising cfg_clk edge, and releases shot so
+  // that its marker comes offset cycles after that start, before it for a negative offset.
+  task automatic access_with_marker(input bit write, input logic [12:0] address, input logic [31:0] value,
+                                    input int shot, input int offset, output logic [31:0] data,
+                                    output int response, output longint start);
+    longint first;
+    data = '0;
+    @(posedge cfg_clk);
+    @(negedge clk);
+    first = cycle + 32;
+    fork
+      begin
+        wait (cycle == first);
+        @(negedge clk);
+        if (write) begin
+          axi_write(address, value, response, 1'b1);
+        end else begin
+          axi_read(address, data, response, 1'b1);
+        end
+      end
+      begin
+        wait (cycle == first + longint'(offset));
+        release_shot(shot);
+      end
+    join
+    wait_shot_done(shot);
+    if (shot_start_cycle[shot] != first + longint'(offset)) begin
+      fail($sformatf("marker of shot %0d at cycle %0d, planned for %0d", shot, shot_start_cycle[shot],
+                     first + longint'(offset)));
+    end
+    start = first;
+    wait_cycles(40);
+  endtask
+
+  // A clear written to address, with a marker at each offset from high down to high - points + 1,
+  // each followed by a read of read_address. The outcomes go to sweep_outcome.
+  task automatic clear_sweep(input logic [12:0] address, input logic [12:0] read_address, input int first_shot,
+                             input int points, input int high);
+    logic [31:0] data;
+    int response;
+    longint start;
+    for (int point = 0; point < points; point++) begin
+      access_with_marker(1'b1, address, address == STATUS ? 32'h1 << OVERFLOW_BIT : 32'h0, first_shot + point,
+                         high - point, data, response, start);
+      if (response != OKAY) begin
+        fail($sformatf("clear of 0x%03h answered %s", address, response_name(response)));
+      end
+      sweep_latency[point] = response_cycle - start;
+      read_register(read_address, data);
+      sweep_outcome[point] = read_address == STATUS ? int'(data[OVERFLOW_BIT]) : int'(data);
+    end
+  endtask
+
+  // The offset of the lowest set outcome when the set outcomes come first and only clear ones
+  // follow, and an offset below the window otherwise.
+  function automatic int sweep_edge(input int points, input int high, input int set_value);
+    int last_set;
+    last_set = -1;
+    for (int point = 0; point < points; point++) begin
+      if (sweep_outcome[point] == set_value) begin
+        if (last_set != point - 1) begin
+          return high - points;
+        end
+        last_set = point;
+      end
+    end
+    if (last_set < 0 || last_set == points - 1) begin
+      return high - points;
+    end
+    return high - last_set;
+  endfunction
+
+  task automatic test_lost_stall();
+    watchdog_cycles = cycle + 70000;
+    stall_with_cut();
+    release_shot(3);
+    wait_shot_done(3);
+    wait_cycles(60);
+    check_status(32'h301, 32'h305, "after the dropped markers");
+    check_lost("after a cut firing and five dropped markers in one stall");
+    end_stall();
+  endtask
+
+  task automatic test_lost_clear();
+    int points;
+    int high;
+    int latency;
+    int status_edge;
+    int lost_edge;
+    int response;
+    longint start;
+    watchdog_cycles = cycle + 90000;
+    stall_with_cut();
+
+    // a STATUS write leaves the count, and a LOST_FIRINGS write of any value clears it and leaves STATUS
+    write_expect(STATUS, 32'hF, OKAY);
+    check_status(32'h0, 32'h1, "after a STATUS write");
+    check_lost("after a STATUS write");
+    drop_marker(3);
+    check_status(32'h1, 32'h1, "after a dropped marker");
+    check_lost("after a dropped marker");
+    write_expect(LOST_FIRINGS, 32'hFFFF_FFFF, OKAY);
+    check_status(32'h1, 32'h1, "after a LOST_FIRINGS write");
+    check_lost("after a LOST_FIRINGS write");
+    drop_marker(4);
+    check_lost("after a loss that follows a clear");
+    write_expect(LOST_FIRINGS, 32'h0, OKAY);
+    check_lost("after writing 0 to LOST_FIRINGS");
+    drop_marker(5);
+    check_lost("after a second loss that follows a clear");
+
+    // the answer time of a clear sets the window of the sweeps
+    @(posedge cfg_clk);
+    @(negedge clk);
+    start = cycle;
+    axi_write(LOST_FIRINGS, 32'h5A5A_5A5A, response, 1'b1);
+    latency = int'(response_cycle - start);
+    if (response != OKAY) begin
+      fail($sformatf("LOST_FIRINGS write answered %s", response_name(response)));
+    end
+    check_lost("after a third clear");
+
+    // A clear lands in the core before its answer, and a loss a few cycles after its marker, so
+    // the window runs from markers after the answer to markers well before the write. A status
+    // bit set and cleared in one cycle stays set, which gives the offset at which a marker's loss
+    // meets the clear. A LOST_FIRINGS write crosses as a STATUS write does, so from that offset
+    // on the count must read 1 and below it 0.
+    points = (shot_total - 6) / 2;
+    high = latency + 4;
+    if (high - points + 1 > -8) begin
+      fail($sformatf("a sweep of %0d points does not reach 8 cycles before a write answered after %0d",
+                     points, latency));
+    end
+    clear_sweep(STATUS, STATUS, 6, points, high);
+    for (int point = 0; point < points; point++) begin
+      if (sweep_latency[point] != longint'(latency)) begin
+        fail($sformatf("STATUS write answered after %0d cycles, a LOST_FIRINGS write after %0d",
+                       sweep_latency[point], latency));
+      end
+    end
+    status_edge = sweep_edge(points, high, 1);
+    if (status_edge < high - points + 1) begin
+      fail("STATUS.overflow after a clear does not step once from set to clear inside the sweep");
+    end
+
+    clear_sweep(LOST_FIRINGS, LOST_FIRINGS, 6 + points, points, high);
+    for (int point = 0; point < points; point++) begin
+      if (sweep_outcome[point] != 0 && sweep_outcome[point] != 1) begin
+        fail($sformatf("LOST_FIRINGS %0d after a clear with a marker %0d cycles after the write",
+                       sweep_outcome[point], high - point));
+      end
+      if (sweep_latency[point] != longint'(latency)) begin
+        fail($sformatf("LOST_FIRINGS write answered after %0d cycles, before after %0d",
+                       sweep_latency[point], latency));
+      end
+    end
+    lost_edge = sweep_edge(points, high, 1);
+    $display("lost_clear: clear answered after %0d cycles, marker that meets it %0d cycles after the write",
+             latency, status_edge);
+    $display("lost_clear: LOST_FIRINGS reads 1 from a marker %0d cycles after the write", lost_edge);
+    if (lost_edge < high - points + 1) begin
+      fail("LOST_FIRINGS after a clear does not step once from 1 to 0 inside the sweep");
+    end else if (lost_edge != status_edge) begin
+      fail($sformatf("loss in the cycle of a clear: LOST_FIRINGS reads 1 from marker offset %0d, STATUS from %0d",
+                     lost_edge, status_edge));
+    end
+    end_stall();
+  endtask
+
+  task automatic test_lost_read();
+    int points;
+    int low;
+    int count;
+    int next;
+    int without_loss;
+    int with_loss;
+    int response;
+    logic [31:0] data;
+    longint start;
+    watchdog_cycles = cycle + 80000;
+    stall_with_cut();
+
+    // A read returns the count with or without a loss in the cycle that takes its address, and
+    // the next read includes it. The markers run from well before the read to well after it.
+    points = shot_total - 3;
+    low = -points / 2;
+    count = lost_figure[0];
+    for (int point = 0; point < points; point++) begin
+      access_with_marker(1'b0, LOST_FIRINGS, 32'h0, 3 + point, low + point, data, response, start);
+      if (response != OKAY || data[31:16] !== 16'h0 || (int'(data) != count && int'(data) != count + 1)) begin
+        fail($sformatf("LOST_FIRINGS read with a marker %0d cycles after it: %s, 0x%08h, expected %0d or %0d",
+                       low + point, response_name(response), data, count, count + 1));
+      end
+      sweep_outcome[point] = int'(data) - count;
+      if (point == 0) begin
+        $display("lost_read: read address taken %0d cycles after the read starts", accept_cycle - start);
+      end
+      read_lost(next);
+      if (next != count + 1) begin
+        fail($sformatf("read after a marker %0d cycles from the read before gave %0d, expected %0d",
+                       low + point, next, count + 1));
+      end
+      count++;
+    end
+    without_loss = 0;
+    with_loss = 0;
+    for (int point = 0; point < points; point++) begin
+      if (sweep_outcome[point] == 1) begin
+        with_loss++;
+        if (point > 0 && sweep_outcome[point - 1] == 0) begin
+          fail($sformatf("read with a marker %0d cycles after it holds the loss, one with an earlier marker not",
+                         low + point));
+        end
+      end else begin
+        without_loss++;
+      end
+    end
+    $display("lost_read: %0d reads held their marker's loss, %0d did not", with_loss, without_loss);
+    if (with_loss == 0 || without_loss == 0) begin
+      fail("the sweep did not pass the cycle of the loss");
+    end
+    check_lost("after the read sweep");
+    end_stall();
+  endtask
+
+  task automatic test_lost_reset();
+    logic [31:0] data;
+    int response;
+    int count;
+    int later;
+    int polls;
+    watchdog_cycles = cycle + 60000;
+    write_table_upfront();
+
+    // a count above 0, kept through the drain and the next arming
+    arm(0);
+    release_shot(0);
+    wait_shot_done(0);
+    wait_cycles(60);
+    check_status(32'h1, 32'h1, "after markers faster than the array");
+    read_lost(count);
+    if (count < 1 || count > shot_repeat[0]) begin
+      fail($sformatf("LOST_FIRINGS %0d after %0d markers that overflowed", count, shot_repeat[0]));
+    end
+    stop_run();
+    wait_groups(1);
+    wait_idle();
+    read_lost(later);
+    if (later != count) begin
+      fail($sformatf("LOST_FIRINGS %0d after the drain, %0d before", later, count));
+    end
+    arm(1);
+    read_lost(later);
+    if (later != count) begin
+      fail($sformatf("LOST_FIRINGS %0d after arming, %0d before", later, count));
+    end
+
+    // core reset while losses are counted
+    write_expect(STATUS, 32'h1 << OVERFLOW_BIT, OKAY);
+    release_shot(1);
+    wait_status(OVERFLOW_BIT, 1'b1, 200);
+    read_lost(later);
+    if (later <= count) begin
+      fail($sformatf("LOST_FIRINGS %0d after a new overflow, %0d before it", later, count));
+    end
+    $display("lost_reset: count %0d after the first arming, %0d when the core reset comes", count, later);
+    assert_core_reset();
+    polls = 0;
+    do begin
+      read_register(PORT_STATUS, data);
+      polls++;
+    end while (!data[CORE_IN_RESET_BIT] && polls < 16);
+    if (!data[CORE_IN_RESET_BIT]) begin
+      fail("core_in_reset not set after the core reset");
+    end
+
+    // accesses inside the reset
+    read_expect(LOST_FIRINGS, 32'h0, SLVERR);
+    read_expect(PORT_STATUS, 32'h1 << CORE_IN_RESET_BIT | 32'h1 << CORE_ERROR_BIT, OKAY);
+    write_expect(PORT_STATUS, 32'h1 << CORE_ERROR_BIT, OKAY);
+    read_expect(PORT_STATUS, 32'h1 << CORE_IN_RESET_BIT, OKAY);
+    write_expect(LOST_FIRINGS, 32'h0, SLVERR);
+    read_expect(PORT_STATUS, 32'h1 << CORE_IN_RESET_BIT | 32'h1 << CORE_ERROR_BIT, OKAY);
+    if (rst_n !== 1'b0) begin
+      fail("core reset ended before the checks inside it");
+    end
+
+    // a read in the first cycle after the reset ends
+    @(negedge clk);
+    rst_n = 1'b1;
+    axi_read(LOST_FIRINGS, data, response, 1'b1);
+    if ((response != SLVERR && response != OKAY) || data !== 32'h0) begin
+      fail($sformatf("LOST_FIRINGS read at the end of the core reset answered %s with 0x%08h",
+                     response_name(response), data));
+    end
+    wait_core_out_of_reset(LOST_FIRINGS, 32'h0, 32'hFFFF_FFFF);
+    check_lost("after the core reset");
+
+    // a write in the first cycle after a second core reset ends
+    assert_core_reset();
+    wait_cycles(30);
+    @(negedge clk);
+    rst_n = 1'b1;
+    axi_write(LOST_FIRINGS, 32'hFFFF_FFFF, response, 1'b1);
+    if (response != SLVERR && response != OKAY) begin
+      fail($sformatf("LOST_FIRINGS write at the end of the core reset answered %s", response_name(response)));
+    end
+    wait_core_out_of_reset(LOST_FIRINGS, 32'h0, 32'hFFFF_FFFF);
+    write_expect(PORT_STATUS, 32'h1 << CORE_ERROR_BIT, OKAY);
+    read_expect(PORT_STATUS, 32'h0, OKAY);
+
+    // with run still set the core stays idle and ignores the rest of the markers
+    wait_shot_done(1);
+    wait_cycles(60);
+    read_expect(LOST_FIRINGS, 32'h0, OKAY);
+    check_status(32'h0, 32'h1, "after markers that found the core idle");
+
+    // one firing with room loses nothing
+    stop_run();
+    arm(2);
+    release_shot(2);
+    wait_shot_done(2);
+    wait_cycles(1200);
+    stop_run();
+    wait_groups(2);
+    wait_idle();
+    check_lost("after a firing with room");
+  endtask
+
+  // The echo buffer holds at most 256 firings of two words and the array takes firings 0 to 32
+  // before it stops, so with the words in flight at most 320 markers of the first burst are
+  // stored. After the stop every marker is lost.
+  task automatic test_lost_saturation();
+    int first;
+    int count;
+    watchdog_cycles = cycle + 150000;
+    tready_mode = TREADY_LOW;
+    arm(0);
+    release_shot(0);
+    wait_shot_done(0);
+    wait_cycles(40);
+    if (!line_tvalid) begin
+      fail("no stream word held while line_tready is low");
+    end
+    check_status(32'h1, 32'h1, "after the first burst");
+    read_lost(first);
+    if (first > shot_repeat[0] || first < shot_repeat[0] - 320) begin
+      fail($sformatf("LOST_FIRINGS %0d after %0d markers", first, shot_repeat[0]));
+    end
+
+    release_shot(1);
+    wait_shot_done(1);
+    wait_cycles(40);
+    read_lost(count);
+    if (count != first + shot_repeat[1]) begin
+      fail($sformatf("LOST_FIRINGS %0d after %0d more losses from %0d", count, shot_repeat[1], first));
+    end
+    $display("lost_saturation: %0d after the first burst, %0d after the second", first, count);
+
+    release_shot(2);
+    wait_shot_done(2);
+    wait_cycles(40);
+    check_lost("after losses past the limit");
+    release_shot(3);
+    wait_shot_done(3);
+    wait_cycles(40);
+    check_lost("after more losses at the limit");
+    write_expect(LOST_FIRINGS, 32'h0, OKAY);
+    check_lost("after a clear at the limit");
+    drop_marker(4);
+    check_lost("after a loss that follows the clear");
+    end_stall();
+  endtask
+
+  // The count's tests follow the overflow test in its run, each with its own case.
+  task automatic test_lost_firings();
+    close_case();
+    start_case("lost_stall");
+    test_lost_stall();
+
+    close_case();
+    start_case("lost_clear");
+    test_lost_clear();
+
+    close_case();
+    start_case("lost_read");
+    test_lost_read();
+
+    close_case();
+    start_case("lost_reset");
+    test_lost_reset();
+
+    close_case();
+    start_case("lost_saturation");
+    test_lost_saturation();
+  endtask
+
   // MAIN
   initial begin : main
     rst_n = 1'b0;
@@ -1790,13 +2349,17 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    case_name = test_name;
     load_case();
     case_loaded = 1'b1;
     start_of_run();
     case (test_name)
       "workload": test_workload();
       "stall": test_stall();
-      "overflow": test_overflow();
+      "overflow": begin
+        test_overflow();
+        test_lost_firings();
+      end
       "stop": test_stop();
       "reset_core": test_reset_core();
       "reset_cfg": test_reset_cfg();
@@ -1806,13 +2369,7 @@
       "timing": test_timing();
       default: fail("unknown test");
     endcase
-    wait_cycles(1500);
-    if (stream_group != group_total || stream_word != 0) begin
-      fail($sformatf("stream ended in group %0d word %0d of %0d groups", stream_group, stream_word, group_total));
-    end
-    if (shots_done != shot_total) begin
-      fail($sformatf("%0d of %0d shots sent", shots_done, shot_total));
-    end
+    close_case();
     $display("simulated %0d cycles, %0.1f us", cycle, $realtime / 1000.0);
     finish_run();
   end
