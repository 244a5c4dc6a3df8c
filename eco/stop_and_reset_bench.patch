diff --git a/model/gen_cases.py b/model/gen_cases.py
index f597f91..130d6b4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -121,19 +121,21 @@ class Case:
                     | other_entry << 112)
 
     def shot(self, count, mode=model.MODE_RANDOM, gap=FIRING_PERIOD, sync=False, jitter=False,
-             repeat=1, pauses=()):
+             repeat=1, pauses=(), spacing=2):
         """One echo of count samples, sent repeat times with a new marker each time.
 
-        gap is the number of cycles from one marker to the next. pauses holds up to two
-        (sample, cycles) pairs: the AFE stays silent for that many more cycles before the sample.
+        gap is the number of cycles from one marker to the next, and spacing from one sample to
+        the next. pauses holds up to two (sample, cycles) pairs: the AFE stays silent for that
+        many more cycles before the sample.
         """
         index = len(self.shots)
         key = mix32(self.seed << 16 ^ index ^ 0x5A5A0000)
         assert 1 <= count < 1 << 12 and 1 <= repeat < 1 << 16 and len(pauses) <= 2
-        assert gap >= (3 if jitter else 2) * count + sum(cycles for _, cycles in pauses)
+        assert 2 <= spacing < 18
+        assert gap >= (spacing + int(jitter)) * count + sum(cycles for _, cycles in pauses)
         self.shots.append((key, mode, count))
-        value = (key | mode << 32 | count << 36 | int(sync) << 48 | int(jitter) << 49 | gap << 64
-                 | repeat << 80)
+        value = (key | mode << 32 | count << 36 | int(sync) << 48 | int(jitter) << 49
+                 | (spacing - 2) << 50 | gap << 64 | repeat << 80)
         for slot, (sample, cycles) in enumerate(pauses):
             assert 0 < sample < count and 0 < cycles < 1 << 16
             value |= (sample | cycles << 16) << (96 + 32 * slot)
@@ -528,6 +530,43 @@ def timing():
     return case
 
 
+# LINE STREAM BACK-PRESSURE
+
+def backpressure():
+    # In the first arming the AFE sends firing 32, which streams group 0, one sample every five
+    # cycles from 100 cycles after firing 31's last sample, so the lanes wait for input between
+    # words. The testbench sends the marker of firing 33, which does not stream, near the end of
+    # firing 32. The second arming ends with firing 32, and run clears after its last sample, so
+    # the drain of group 1 follows it at once.
+    case = Case("backpressure", 16)
+    n_echo = 300
+    table = legal_table(case.random)
+    case.table(table)
+
+    first = case.epoch(n_echo)
+    firings = []
+    for number in range(34):
+        if number == 31:
+            shot = case.shot(n_echo, gap=2 * (n_echo - 1) + 100)
+        elif number == 32:
+            shot = case.shot(n_echo, gap=5 * n_echo, spacing=5)
+        else:
+            shot = case.shot(n_echo, sync=number in (0, 33))
+        firings.append(case.firing(shot, number, first, table))
+    groups, misses = epoch_groups(firings)
+    assert [group.user() for group in groups] == [1, 2] and not any(misses)
+    case.expect(groups, first)
+
+    second = case.epoch(n_echo, write=False)
+    firings = [case.firing(case.shot(n_echo, sync=number == 0), number, second, table)
+               for number in range(33)]
+    groups, misses = epoch_groups(firings)
+    assert [group.user() for group in groups] == [1, 2] and not any(misses)
+    case.expect(groups, second)
+    assert len(case.shots) == 67
+    return case
+
+
 # LOST-FIRING COUNT
 
 def stall_with_cut(case, epoch, table):
@@ -681,6 +720,7 @@ CASES = {
     "lost_read": lost_read,
     "lost_reset": lost_reset,
     "lost_saturation": lost_saturation,
+    "backpressure": backpressure,
 }
 
 
diff --git a/tb/sabf_tb.sv b/tb/sabf_tb.sv
index 5864d66..c6e0d2f 100644
--- a/tb/sabf_tb.sv
+++ b/tb/sabf_tb.sv
@@ -2,7 +2,8 @@
 
 // Self-checking testbench of sabf. Run with +test=NAME (and +cfg_phase=1 for the other cfg_clk
 // phase); the stimulus and expected stream come from tests/cases/NAME.hex (model/gen_cases.py).
-// The overflow run goes on with the lost-firing cases, each loaded in turn.
+// The overflow run goes on with the lost-firing cases and the stall run with the back-pressure
+// case, each loaded in turn.
 module sabf_tb;
 
   // REGISTER MAP
@@ -207,6 +208,7 @@ module sabf_tb;
   int shot_count [MAX_SHOTS];
   bit shot_sync [MAX_SHOTS];
   bit shot_jitter [MAX_SHOTS];
+  int shot_spacing [MAX_SHOTS];  // cycles from one sample to the next
   longint shot_gap [MAX_SHOTS];
   int shot_repeat [MAX_SHOTS];  // markers sent with this echo
   int shot_pause_at [MAX_SHOTS][2];  // sample that a pause comes before
@@ -291,6 +293,7 @@ module sabf_tb;
           shot_count[shot_total] = int'(records[i][47:36]);
           shot_sync[shot_total] = records[i][48];
           shot_jitter[shot_total] = records[i][49];
+          shot_spacing[shot_total] = 2 + int'(records[i][53:50]);
           shot_gap[shot_total] = longint'(records[i][79:64]);
           shot_repeat[shot_total] = int'(records[i][95:80]);
           for (int pause = 0; pause < 2; pause++) begin
@@ -455,7 +458,7 @@ module sabf_tb;
         adc_sample_a = value[11:0];
         adc_sample_b = value[23:12];
         sample++;
-        spacing = 1;
+        spacing = shot_spacing[shot] - 1;
         if (shot_jitter[shot]) begin
           jitter_random = mix32(jitter_random);
           spacing += int'(jitter_random[0]);
@@ -1832,11 +1835,8 @@ module sabf_tb;
     end
   endtask
 
-  // A later case of a run starts from both resets, as the run did, and from its first shot and
-  // group. The pair table keeps its entries through the resets.
-  task automatic start_case(input string name);
-    watchdog_cycles = cycle + 2000;
-    $display("%s: starts at cycle %0d", name, cycle);
+  // Both resets, as at the start of a run. The pair table keeps its entries.
+  task automatic restart();
     assert_cfg_reset();
     rst_n = 1'b0;
     wait_cycles(20);
@@ -1844,6 +1844,14 @@ module sabf_tb;
     @(negedge clk);
     rst_n = 1'b1;
     wait_core_out_of_reset(STATUS);
+  endtask
+
+  // A later case of a run starts from both resets, as the run did, and from its first shot and
+  // group.
+  task automatic start_case(input string name);
+    watchdog_cycles = cycle + 2000;
+    $display("%s: starts at cycle %0d", name, cycle);
+    restart();
 
     // bench state of the case
     for (int shot = 0; shot < MAX_SHOTS; shot++) begin
@@ -2322,6 +2330,191 @@ module sabf_tb;
     test_lost_saturation();
   endtask
 
+  // LINE STREAM BACK-PRESSURE
+  // Holds line_tready low for cycles clk cycles, from delay cycles after word of group moved.
+  task automatic ready_low_after(input int group, input int word, input int delay, input int cycles);
+    wait_words(group, word + 1);
+    if (stream_group != group || stream_word != word + 1) begin
+      fail($sformatf("group %0d word %0d moved before line_tready was set to fall after it", group, word));
+    end
+    repeat (delay) @(posedge clk);
+    tready_mode = TREADY_LOW;
+    repeat (cycles) @(posedge clk);
+    tready_mode = TREADY_HIGH;
+  endtask
+
+  // The sequencer's assertion checks that the lanes stop within four cycles of line_tready falling
+  // with a word held. The stream checks see every word once and as the model gives it.
+  task automatic test_backpressure();
+    close_case();
+    start_case("backpressure");
+    watchdog_cycles = cycle + 110000;
+    write_table_upfront();
+    arm(0);
+    release_shot(0);
+
+    // firing 32 waits for each sample, and line_tready falls at each phase of the sample spacing
+    for (int fall = 0; fall < 13; fall++) begin
+      ready_low_after(0, 150 + 10 * fall, fall % 5, 30);
+    end
+
+    // a long stall with firing 32's last word held, in which firing 33, which does not stream, starts
+    fork
+      ready_low_after(0, 510, 0, 60);
+      begin
+        wait_words(0, 511);
+        wait_cycles(20);
+        release_shot(33);
+      end
+    join
+    wait_shot_done(33);
+    stop_run();
+    wait_groups(2);
+    wait_idle();
+    check_status(32'h1 << MISSING_BIT, 32'hFFFF_FFFF, "after the first drain");
+    read_expect(FIRING, firing_value(34, 33), OKAY);
+
+    // run clears while firing 32 runs, and line_tready falls with its last word held
+    arm(1);
+    release_shot(34);
+    wait_shot_done(66);
+    stop_run();
+    ready_low_after(2, 510, 0, 7);
+    wait_groups(4);
+    wait_idle();
+    check_status(32'h1 << MISSING_BIT, 32'hFFFF_FFFF, "after the second drain");
+    read_expect(FIRING, firing_value(33, 32), OKAY);
+  endtask
+
+  // ACCESSES AT A CORE RESET
+  // A write or read with rst_n falling delay clk cycles and fraction of a cycle after the cfg_clk
+  // edge that takes it, low for low_cycles. Returns once core_in_reset reads 0, with core_error
+  // as it then reads, and clears core_error.
+  task automatic access_at_core_reset(input bit write, input logic [12:0] address, input logic [31:0] value,
+                                      input int delay, input real fraction, input int low_cycles,
+                                      output int response, output logic [31:0] data, output bit core_error);
+    logic [31:0] port_status;
+    data = '0;
+    fork
+      begin
+        if (write) begin
+          axi_write(address, value, response);
+        end else begin
+          axi_read(address, data, response);
+        end
+      end
+      begin
+        do begin
+          @(posedge cfg_clk);
+        end while (!(write ? axi_awvalid && axi_awready && axi_wvalid && axi_wready : axi_arvalid && axi_arready));
+        repeat (delay) @(posedge clk);
+        #(fraction * period_ns);
+        rst_n = 1'b0;
+        repeat (low_cycles) @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+    wait_core_out_of_reset(STATUS, 32'h0, 32'hFFFF_FFFF);
+    read_register(PORT_STATUS, port_status);
+    core_error = port_status[CORE_ERROR_BIT];
+    write_expect(PORT_STATUS, 32'h1 << CORE_ERROR_BIT, OKAY);
+  endtask
+
+  function automatic string reset_point(input int delay, input real fraction, input int low_cycles);
+    return $sformatf("core reset %0.2f cycles after the access, low %0d cycles", delay + fraction, low_cycles);
+  endfunction
+
+  // An upper-word write either reaches the table and is answered OKAY, or leaves the entry as it
+  // was and is answered SLVERR with core_error set.
+  task automatic table_write_at_reset(input int entry, input int delay, input real fraction, input int low_cycles);
+    logic [63:0] old_value;
+    logic [63:0] new_value;
+    logic [63:0] found;
+    logic [31:0] data;
+    int response;
+    bit core_error;
+    old_value = {mix32(32'(2 * entry + 1)), mix32(32'(2 * entry))};
+    new_value = ~old_value;
+    write_entry(entry, old_value);
+    write_expect(TABLE_BASE + 13'(8 * entry), new_value[31:0], OKAY);
+    access_at_core_reset(1'b1, TABLE_BASE + 13'(8 * entry + 4), new_value[63:32], delay, fraction, low_cycles,
+                         response, data, core_error);
+    read_register(TABLE_BASE + 13'(8 * entry), found[31:0]);
+    read_register(TABLE_BASE + 13'(8 * entry + 4), found[63:32]);
+    table_current[entry] = found;
+    if (!((response == OKAY && found === new_value && !core_error)
+          || (response == SLVERR && found === old_value && core_error))) begin
+      fail($sformatf("entry %0d write, %s: %s with entry 0x%016h and core_error %b (old 0x%016h, new 0x%016h)",
+                     entry, reset_point(delay, fraction, low_cycles), response_name(response), found, core_error,
+                     old_value, new_value));
+    end
+  endtask
+
+  // A refused access sets core_error, and one answered OKAY does not.
+  task automatic check_answer(input string access, input int delay, input real fraction, input int low_cycles,
+                              input int response, input bit core_error);
+    if (!((response == OKAY && !core_error) || (response == SLVERR && core_error))) begin
+      fail($sformatf("%s, %s: %s with core_error %b", access, reset_point(delay, fraction, low_cycles),
+                     response_name(response), core_error));
+    end
+  endtask
+
+  task automatic test_requests_at_core_reset();
+    logic [31:0] data;
+    logic [31:0] expected;
+    int response;
+    bit core_error;
+    int entry;
+    int trial;
+    int low_cycles;
+    bit upper;
+    real fraction;
+    real fractions [4];
+    watchdog_cycles = cycle + 40000;
+    close_case();
+    restart();
+    fractions = '{0.1, 0.35, 0.6, 0.85};
+
+    // upper-word writes, at four points of each cycle
+    trial = 0;
+    for (int delay = 0; delay < 24; delay++) begin
+      foreach (fractions[i]) begin
+        low_cycles = 10 + (7 * delay + 11 * i) % 21;
+        table_write_at_reset((37 * trial) % TABLE_ENTRIES, delay, fractions[i], low_cycles);
+        trial++;
+      end
+    end
+
+    // Clears of STATUS and LOST_FIRINGS, which read 0 after any core reset, and table reads of the
+    // entries written above. A refused read returns 0.
+    for (int delay = 0; delay < 24; delay++) begin
+      low_cycles = 10 + (13 * delay) % 21;
+      fraction = fractions[delay % 4];
+      access_at_core_reset(1'b1, STATUS, 32'hF, delay, fraction, low_cycles, response, data, core_error);
+      check_answer("STATUS clear", delay, fraction, low_cycles, response, core_error);
+
+      fraction = fractions[(delay + 1) % 4];
+      access_at_core_reset(1'b1, LOST_FIRINGS, 32'h0, delay, fraction, low_cycles, response, data, core_error);
+      check_answer("LOST_FIRINGS clear", delay, fraction, low_cycles, response, core_error);
+      read_expect(LOST_FIRINGS, 32'h0, OKAY);
+
+      fraction = fractions[(delay + 2) % 4];
+      entry = (37 * 4 * delay) % TABLE_ENTRIES;
+      upper = delay % 2;
+      access_at_core_reset(1'b0, TABLE_BASE + 13'(8 * entry + 4 * upper), 32'h0, delay, fraction, low_cycles,
+                           response, data, core_error);
+      check_answer("table read", delay, fraction, low_cycles, response, core_error);
+      expected = upper ? table_current[entry][63:32] : table_current[entry][31:0];
+      if (response == SLVERR ? data !== 32'h0 : data !== expected) begin
+        fail($sformatf("entry %0d read, %s: %s with 0x%08h, entry half 0x%08h", entry,
+                       reset_point(delay, fraction, low_cycles), response_name(response), data, expected));
+      end
+      read_expect(TABLE_BASE + 13'(8 * entry), table_current[entry][31:0], OKAY);
+      read_expect(TABLE_BASE + 13'(8 * entry + 4), table_current[entry][63:32], OKAY);
+    end
+  endtask
+
   // MAIN
   initial begin : main
     rst_n = 1'b0;
@@ -2355,13 +2548,19 @@ module sabf_tb;
     start_of_run();
     case (test_name)
       "workload": test_workload();
-      "stall": test_stall();
+      "stall": begin
+        test_stall();
+        test_backpressure();
+      end
       "overflow": begin
         test_overflow();
         test_lost_firings();
       end
       "stop": test_stop();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        test_requests_at_core_reset();
+      end
       "reset_cfg": test_reset_cfg();
       "axi": test_axi();
       "window_miss": test_window_miss();
