Lost-firing count (LOST_FIRINGS at 0x01C), the model part of ECO 1 on release 1.0, with the cases that test the count.

diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 00:21:37.609668627 +0000
+++ b/model/gen_cases.py	2026-12-21 00:50:13.119685494 +0000
@@ -19,6 +19,7 @@
 RECORD_GROUP = 0x04
 RECORD_WORD = 0x05
 RECORD_STAGE = 0x06
+RECORD_LOST = 0x07
 RECORD_END = 0xFF
 
 FIRING_PERIOD = 1100
@@ -129,7 +130,7 @@
         index = len(self.shots)
         key = mix32(self.seed << 16 ^ index ^ 0x5A5A0000)
         assert 1 <= count < 1 << 12 and 1 <= repeat < 1 << 16 and len(pauses) <= 2
-        assert gap >= (3 if jitter else 2) * count + 4 + sum(cycles for _, cycles in pauses)
+        assert gap >= (3 if jitter else 2) * count + sum(cycles for _, cycles in pauses)
         self.shots.append((key, mode, count))
         value = (key | mode << 32 | count << 36 | int(sync) << 48 | int(jitter) << 49 | gap << 64
                  | repeat << 80)
@@ -159,11 +160,16 @@
                 for word in group.words():
                     self.record(RECORD_WORD, word)
 
+    def lost(self, events):
+        """The LOST_FIRINGS figure that the testbench reads next, after these events."""
+        self.record(RECORD_LOST, model.lost_firings(events))
+
     def write(self, folder):
         # limits of the testbench's arrays
         assert len(self.records) < 4096 and len(self.shots) <= 128 and len(self.epochs) <= 16
         assert sum(line.startswith("04") for line in self.records) <= 8
         assert sum(line.startswith("02") for line in self.records) <= 1024
+        assert sum(line.startswith("07") for line in self.records) <= 16
         path = os.path.join(folder, f"{self.name}.hex")
         with open(path, "w") as handle:
             handle.write(HEADER + "\n")
@@ -258,6 +264,11 @@
     assert [group.user() for group in groups] == [1, 2, 2, 1, 2, 2] and not any(misses)
     for group in groups:
         case.expect([group], epoch, check=not group.cut)
+
+    # both cuts and every dropped marker; the STATUS write between the stalls is no event
+    stall = [model.LOSS_CUT] + [model.LOSS_DROPPED] * (last - 41)
+    frame = [model.LOSS_CUT] + [model.LOSS_DROPPED] * FRAME_FIRINGS
+    case.lost(stall + frame)
     return case
 
 
@@ -517,6 +528,143 @@
     return case
 
 
+# LOST-FIRING COUNT
+
+def stall_with_cut(case, epoch, table):
+    """Firings 0 to 31 at the AFE period, then firing 32, which streams group 0 until the
+    testbench holds line_tready low in the firing's input-free tail. Markers 33 to 39 fill the
+    echo buffer and firing 40 is cut. The array stays stopped, so every later marker is dropped,
+    and a core reset ends the stream of group 0."""
+    n_echo = case.epochs[epoch]
+    complete = case.shot(n_echo, sync=True, repeat=GROUP_FIRINGS)
+    opening = case.shot(n_echo, gap=2 * n_echo + 12)
+    case.shot(n_echo, gap=2 * n_echo + 4, sync=True, repeat=8)
+    assert 7 * (n_echo + 1) <= 508 < 8 * (n_echo + 1)
+    firings = [case.firing(complete, number, epoch, table) for number in range(GROUP_FIRINGS)]
+    firings.append(case.firing(opening, GROUP_FIRINGS, epoch, table))
+    groups, misses = epoch_groups(firings, drain=False)
+    assert [group.user() for group in groups] == [1] and not any(misses)
+    case.expect(groups, epoch, cut=True)
+    return [model.LOSS_CUT]
+
+
+def single_markers(case, count):
+    for _ in range(count):
+        case.shot(1, gap=2, sync=True)
+
+
+def lost_stall():
+    # the cut of firing 40 alone, then a burst of dropped markers in the same stall
+    case = Case("lost_stall", 11)
+    epoch = case.epoch(64)
+    table = legal_table(case.random)
+    case.table(table)
+    events = stall_with_cut(case, epoch, table)
+    case.lost(events)
+    burst = 5
+    case.shot(1, gap=6, sync=True, repeat=burst)
+    case.lost(events + [model.LOSS_DROPPED] * burst)
+    return case
+
+
+def lost_clear():
+    # A STATUS write, three dropped markers that are each followed by a clear, then two sweeps
+    # of a dropped marker against a clear, one for STATUS and one for LOST_FIRINGS.
+    case = Case("lost_clear", 12)
+    epoch = case.epoch(64)
+    table = legal_table(case.random)
+    case.table(table)
+    events = stall_with_cut(case, epoch, table)
+    case.lost(events)
+    case.lost(events)
+    for _ in range(3):
+        events.append(model.LOSS_DROPPED)
+        case.lost(events)
+        events.append(model.LOSS_CLEAR)
+        case.lost(events)
+    sweep = 40
+    single_markers(case, 3 + 2 * sweep)
+    assert len(case.shots) == 6 + 2 * sweep
+    return case
+
+
+def lost_read():
+    # a sweep of reads, each with a dropped marker near the cycle that takes its address
+    case = Case("lost_read", 13)
+    epoch = case.epoch(64)
+    table = legal_table(case.random)
+    case.table(table)
+    events = stall_with_cut(case, epoch, table)
+    case.lost(events)
+    points = 28
+    single_markers(case, points)
+    case.lost(events + [model.LOSS_DROPPED] * points)
+    return case
+
+
+def lost_reset():
+    # Markers every 132 cycles overflow the echo buffer, so how many are lost depends on timing.
+    # The first arming drains, the second is cut by a core reset while its markers still come,
+    # and the third runs one firing after the reset.
+    case = Case("lost_reset", 14)
+    table = legal_table(case.random, range(2))
+    case.table(table)
+    n_echo = 64
+
+    # which of the 24 firings are stored depends on timing, but none completes group 0
+    first = case.epoch(n_echo)
+    markers = 24
+    case.shot(n_echo, gap=2 * n_echo + 4, sync=True, repeat=markers)
+    group = model.Group(0)
+    group.present = set(range(markers))
+    assert group.user() == 3
+    case.expect([group], first, check=False)
+
+    case.epoch(n_echo, write=False)
+    case.shot(n_echo, gap=2 * n_echo + 4, sync=True, repeat=30)
+    case.lost([])
+
+    third = case.epoch(n_echo, write=False)
+    groups, _ = epoch_groups([case.firing(case.shot(n_echo, sync=True), 0, third, table)])
+    assert [group.user() for group in groups] == [3]
+    case.expect(groups, third)
+    case.lost([])
+    return case
+
+
+def lost_saturation():
+    # Markers every other cycle with N_ECHO = 1, the fastest that the AFE may send, and
+    # line_tready low throughout, so the array stops in firing 32. The echo buffer holds at most
+    # 256 firings of two words and the array takes 33 before it stops, so with the words in
+    # flight at least the first burst less 320 are lost, whatever the timing. Once the array has
+    # stopped every marker is lost, so the second burst ends below the limit and the third
+    # passes it.
+    case = Case("lost_saturation", 15)
+    epoch = case.epoch(1)
+    accepted_most = 320
+    bursts = (64000, 1400, 600, 10)
+    for burst in bursts:
+        case.shot(1, gap=2, sync=True, repeat=burst)
+    case.shot(1, gap=2, sync=True)
+    assert bursts[0] + bursts[1] < model.LOST_FIRINGS_LIMIT
+    assert bursts[0] - accepted_most + bursts[1] + bursts[2] > model.LOST_FIRINGS_LIMIT
+
+    lost = [model.LOSS_DROPPED] * (bursts[0] - accepted_most + bursts[1] + bursts[2])
+    case.lost(lost)
+    lost += [model.LOSS_DROPPED] * bursts[3]
+    case.lost(lost)
+    lost.append(model.LOSS_CLEAR)
+    case.lost(lost)
+    lost.append(model.LOSS_DROPPED)
+    case.lost(lost)
+
+    # the array stops before group 0 leaves, and the core reset at the end drops it
+    group = model.Group(0)
+    group.present = set(range(GROUP_FIRINGS))
+    case.expect([group], epoch, check=False, cut=True)
+    return case
+
+
 CASES = {
     "workload": workload,
     "stall": stall,
@@ -528,6 +676,11 @@
     "window_miss": window_miss,
     "full_scale": full_scale,
     "timing": timing,
+    "lost_stall": lost_stall,
+    "lost_clear": lost_clear,
+    "lost_read": lost_read,
+    "lost_reset": lost_reset,
+    "lost_saturation": lost_saturation,
 }
 
 
diff -ru a/model/sabf_model.py b/model/sabf_model.py
--- a/model/sabf_model.py	2026-12-21 00:21:37.610027907 +0000
+++ b/model/sabf_model.py	2026-12-21 00:50:08.315307078 +0000
@@ -13,6 +13,7 @@
 N_ECHO_MIN = 1
 N_ECHO_MAX = 496
 N_ECHO_DEFAULT = 480
+LOST_FIRINGS_LIMIT = 0xFFFF
 
 TAPS = (
     (0, 256, 0, 0),
@@ -239,6 +240,31 @@
     return stored, len(stored) < n_echo
 
 
+# LOST-FIRING COUNT
+
+LOSS_CUT = "cut"
+LOSS_DROPPED = "dropped"
+LOSS_CLEAR = "clear"
+
+
+def lost_firings(events):
+    """LOST_FIRINGS after a run's events in order, from a core reset.
+
+    An event is LOSS_CUT (a firing cut by overflow), LOSS_DROPPED (a marker dropped for lack of
+    room) or LOSS_CLEAR (a write to the register). Arming and STATUS writes leave the count, so
+    they are not events. A loss in the cycle of a clear is listed after the clear.
+    """
+    count = 0
+    for event in events:
+        if event == LOSS_CLEAR:
+            count = 0
+        elif event in (LOSS_CUT, LOSS_DROPPED):
+            count = min(count + 1, LOST_FIRINGS_LIMIT)
+        else:
+            raise ValueError(event)
+    return count
+
+
 # SAMPLE SOURCE SHARED WITH THE TESTBENCH
 
 MODE_RANDOM = 0
@@ -344,6 +370,13 @@
     check("stored at the close", stored_samples(list(range(10)), 8, closed_at=5), ([0, 1, 2, 3, 4], True))
     check("close after the echo", stored_samples(list(range(10)), 8, closed_at=9), (list(range(8)), False))
 
+    check("lost firings", lost_firings([LOSS_CUT] + [LOSS_DROPPED] * 5), 6)
+    check("lost firings cleared", lost_firings([LOSS_CUT, LOSS_CLEAR, LOSS_DROPPED, LOSS_CLEAR]), 0)
+    check("loss with a clear", lost_firings([LOSS_DROPPED, LOSS_CLEAR, LOSS_DROPPED]), 1)
+    beyond = [LOSS_DROPPED] * (LOST_FIRINGS_LIMIT + 2)
+    check("lost firings saturate", lost_firings(beyond), 65535)
+    check("clear after saturation", lost_firings(beyond + [LOSS_CLEAR, LOSS_CUT]), 1)
+
     check("mix32", mix32(1), 0x514E28B7)
     check("square samples", [shot_sample(0, MODE_SQUARE, n)[0] for n in range(5)],
           [2047, 2047, -2048, -2048, 2047])
