diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,6 +18,9 @@
    * - ``sod_stream_model.py``
      - a lane's stream of beats from its windows and events: packing, slip,
        erasures for dropped windows, codeword ends, lane and core resets
+   * - ``sod_lqm_model.py``
+     - the link-quality monitor: each period's low-confidence count, and
+       ``LQM_ALARM_LIMIT`` and ``LQM_ALARM`` edge by edge
    * - ``channel.py``
      - the bench channel: symbols, pulse table, noise, ADC
    * - ``cases.py``
@@ -140,6 +143,19 @@
 stream as a list of window indices with erasure slots, and ``match_slots``
 walks a received stream the way the bench does, without knowing the drops.
 
+Link-quality model
+------------------
+
+``period_lows(beats, lqm_beats, thresh)`` gives the ``LQM_LOW_N`` value of
+each period that a lane's beats complete, so the erasure beats of
+``lane_beats`` count like any other. ``LqmAlarm`` holds the two alarm
+registers and steps one ``core_clk`` edge with the period ends and the write
+that take effect at it. The caller places the events on edges: a period ends
+at the second edge after the transfer of its last beat, and a write takes
+effect one core cycle after the ``reg_clk`` edge that raises ``csr_bvalid``.
+At one edge the periods compare with the limit from before it, and a raise
+wins over a clear of the same bit.
+
 Results
 -------
 
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -1,4 +1,4 @@
-"""Quick checks of the lane and stream models (python3 -m model.selftest)."""
+"""Quick checks of the lane, stream and link-quality models (python3 -m model.selftest)."""
 
 import sys
 from pathlib import Path
@@ -9,6 +9,7 @@
 from .gen_vectors import GRAY_TO_INDEX, hard_symbol
 from .sod_lane_model import (LaneConfig, LaneModel, LaneSchedule, metric_argmin, metric_less, run_lane, sat,
                              to_signed)
+from .sod_lqm_model import LIMIT_RESET, LqmAlarm, period_lows
 from .sod_stream_model import (Segment, codeword_windows, lane_beats, match_slots, pack_beats,
                                unpack_beats, window_slots)
 
@@ -161,9 +162,45 @@
     check("slip drops the first symbols", slipped[0][0] & 0xFFF == windows[0][3])
 
 
+def test_alarm():
+    beat = sum((value & 0x3F) << (6 * i) for i, value in enumerate([3, -4, 31, -32, 0, 9, -9, 2, 20, -1]))
+    check("low LLRs of a beat, -32 as magnitude 32", period_lows([(beat, 0)], 1, 4) == [4])
+    check("LQM_BEATS below the running count ends the period with the next beat",
+          period_lows([(beat, 0)] * 7, 6, 4, changes={4: 2}) == [20, 8])
+
+    alarm = LqmAlarm()
+    check("reset values", (alarm.limit, alarm.alarm) == (LIMIT_RESET, 0))
+    check("no period reaches the reset limit", alarm.edge(ends=[(0, 655350)]) == 0)
+    alarm.edge(limit_write=(0x1234_5678, 0b0100))
+    check("limit bits 19:16 from strobe 2, none above", alarm.limit == 0x4FFFF)
+    alarm.edge(limit_write=(7, 0xF))
+    check("a count at the limit raises nothing", alarm.edge(ends=[(1, 7)]) == 0)
+    check("a count above it raises its own lane", alarm.edge(ends=[(2, 8)]) == 0b0100)
+    alarm.edge(limit_write=(0, 0xF))
+    check("limit 0 and one low LLR", alarm.edge(ends=[(0, 1)]) == 0b0101)
+    check("bits stay set", alarm.edge() == 0b0101)
+    check("write 1 clears, 0 keeps", alarm.edge(alarm_write=(0b0001, 0x1)) == 0b0100)
+    check("no clear without strobe 0", alarm.edge(alarm_write=(0xF, 0xE)) == 0b0100)
+    check("a period end in the cycle of its clear is kept",
+          alarm.edge(ends=[(2, 3)], alarm_write=(0b0100, 0x1)) == 0b0100)
+    check("a clear in the cycle of another lane's end", alarm.edge(ends=[(3, 1)], alarm_write=(0b0100, 0x1)) == 0b1000)
+    check("a limit written at a period end applies from the next",
+          alarm.edge(ends=[(1, 4)], limit_write=(9, 0xF)) == 0b1010 and alarm.edge(ends=[(0, 4)]) == 0b1010)
+    alarm.core_reset()
+    check("core reset", (alarm.limit, alarm.alarm) == (LIMIT_RESET, 0))
+
+    # erasure beats after a lane reset are ten zero LLRs each
+    windows = {n: [((n * 32 + m) % 4000) + 1 for m in range(32)] for n in range(40)}
+    beats = lane_beats(windows, [Segment(0, 30, end="lane", delivered=10), Segment(0, 30)], cw_beats=4)
+    lows = period_lows(beats, 1, 1)
+    alarm.edge(limit_write=(9, 0xF))
+    raised = [alarm.edge(ends=[(2, low)]) for low in lows]
+    check("the erasure beats of a lane reset raise its alarm", lows[10:12] == [10, 10] and raised.index(0b0100) == 10)
+
+
 def main():
     for test in (test_arithmetic, test_ffe_gain, test_schedule, test_loads_and_held_taps, test_fast_model,
-                 test_decoding, test_vectors, test_stream):
+                 test_decoding, test_vectors, test_stream, test_alarm):
         test()
     print(f"model selftest: {len(checks)} checks passed")
 
diff -ruN a/model/sod_lqm_model.py b/model/sod_lqm_model.py
--- a/model/sod_lqm_model.py
+++ b/model/sod_lqm_model.py
@@ -0,0 +1,76 @@
+"""Link-quality monitor at the quad's port: period counts and the alarm registers."""
+
+LQM_BEATS_RESET = 1000
+LQM_THRESH_RESET = 4
+LIMIT_RESET = 0xFFFFF
+LIMIT_BITS = 0xFFFFF
+LLRS_PER_BEAT = 10
+LLR_BITS = 6
+
+
+def llr_magnitudes(data):
+    """The ten LLR magnitudes of a beat; -32 counts as 32."""
+    magnitudes = []
+    for i in range(LLRS_PER_BEAT):
+        llr = (data >> (LLR_BITS * i)) & 0x3F
+        magnitudes.append(64 - llr if llr & 0x20 else llr)
+    return magnitudes
+
+
+def period_lows(beats, lqm_beats=LQM_BEATS_RESET, thresh=LQM_THRESH_RESET, changes=None):
+    """LQM_LOW_N of each period that a lane's beats complete.
+
+    changes maps a beat number to the LQM_BEATS value in force from it on; a
+    value below the running count ends the period with that beat.
+    """
+    length = max(lqm_beats, 1)
+    lows = []
+    count = 0
+    low = 0
+    for beat, (data, _) in enumerate(beats):
+        if changes and beat in changes:
+            length = max(changes[beat], 1)
+        low += sum(1 for magnitude in llr_magnitudes(data) if magnitude < thresh)
+        count += 1
+        if count >= length:
+            lows.append(low)
+            count = 0
+            low = 0
+    return lows
+
+
+def write_bytes(value, data, strobe):
+    for byte in range(4):
+        if strobe >> byte & 1:
+            mask = 0xFF << (8 * byte)
+            value = (value & ~mask) | (data & mask)
+    return value
+
+
+class LqmAlarm:
+    """LQM_ALARM_LIMIT and LQM_ALARM, stepped one core edge at a time."""
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.limit = LIMIT_RESET
+        self.alarm = 0
+
+    def edge(self, ends=(), limit_write=None, alarm_write=None):
+        """One core edge: ends as (lane, low) of the periods that end at it,
+        and a write to either register, as (data, strobe), that takes effect
+        at it. Returns LQM_ALARM after the edge.
+
+        The periods compare with the limit from before the edge, and a raise
+        wins over a clear of the same bit.
+        """
+        raised = 0
+        for lane, low in ends:
+            if low > self.limit:
+                raised |= 1 << lane
+        cleared = alarm_write[0] & 0xF if alarm_write and alarm_write[1] & 1 else 0
+        self.alarm = (self.alarm & ~cleared) | raised
+        if limit_write:
+            self.limit = write_bytes(self.limit, *limit_write) & LIMIT_BITS
+        return self.alarm
