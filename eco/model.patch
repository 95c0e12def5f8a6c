diff -ru a/model/hacc_model.py b/model/hacc_model.py
--- a/model/hacc_model.py
+++ b/model/hacc_model.py
@@ -21,7 +21,7 @@
 SAD_ELEMENT_CHOICES = (7, 9, 10, 13)
 
 # REGISTER MAP
-ID_VALUE = 0x4843_0100
+ID_VALUE = 0x4843_0101
 ADDR_ID = 0x000
 ADDR_CTRL = 0x004
 ADDR_STATUS = 0x008
@@ -38,9 +38,12 @@
 }
 COUNTER_NAMES = tuple(COUNTER_ADDRESSES.values())
 ADDR_WEIGHT = 0x040
+IRQ_BIST = 1 << 0
 IRQ_BURST = 1 << 1
 IRQ_LATE = 1 << 2
 IRQ_SHORT_FRAME = 1 << 3
+IRQ_BIST_FAIL = 1 << 4
+IRQ_BITS = 0x1F
 
 # candidate order
 CANDIDATES = [(dy, dx) for dy in range(-3, 4) for dx in range(-3, 4)]
@@ -208,7 +211,8 @@
     Events are tuples (edge, kind, ...), each kind taking effect at that edge:
       ("reset", asserted)          synchronized core reset level from this edge
       ("write", addr, value)       core-side register write in effect from this edge
-      ("bist", running)            BIST running level
+      ("bist", running, failed)    BIST running level. The edge at which it falls ends the run, and
+                                   failed (optional) says that a BIST_FAIL bit is set at that edge.
       ("word", first, data)        intensity word taken (valid & ready) at this edge
       ("beat", counts)             raw hist_in_valid high, counts = 32 ints or a 384-bit int
       ("read", addr)               register read, logged in Result.reads
@@ -287,10 +291,21 @@
             value = min(0xFFFF, self.counters[name] + 1)
             self.counters[name] = value
             self.result.counter_log.append((edge, name, value))
+        self._irq_event(edge, irq)
+
+    def _irq_event(self, edge, irq):
         self.irq_status |= irq
         when, bits = self.irq_set_at
         self.irq_set_at = (edge, bits | irq if when == edge else irq)
 
+    # BIST
+    def _bist(self, edge, running, failed):
+        # A start while BIST runs is masked, so only the end of the run under way sets IRQ_STATUS
+        if self.bist and not running:
+            self._irq_event(edge, IRQ_BIST | (IRQ_BIST_FAIL if failed else 0))
+        self.bist = running
+        self._update_conditions(edge)
+
     def counters_at(self, edge):
         """Counter values as they stand after everything at edge has happened."""
         values = {name: 0 for name in COUNTER_NAMES}
@@ -328,6 +343,10 @@
             return self.weight_history[(addr - ADDR_WEIGHT) // 4][-1][1]
         raise KeyError(f"register 0x{addr:03x} is not modelled")
 
+    def irq(self):
+        """Level that irq takes once the core's OR has crossed to hclk."""
+        return bool(self.irq_status & self.irq_enable)
+
     def _write(self, edge, addr, value):
         if addr == ADDR_CTRL:
             enable = bool(value & 1)
@@ -340,9 +359,9 @@
         elif addr == ADDR_IRQ_STATUS:
             when, bits = self.irq_set_at
             kept = bits if when == edge else 0
-            self.irq_status &= ~(value & ~kept) & 0xF
+            self.irq_status &= ~(value & ~kept) & IRQ_BITS
         elif addr == ADDR_IRQ_ENABLE:
-            self.irq_enable = value & 0xF
+            self.irq_enable = value & IRQ_BITS
         elif addr in COUNTER_ADDRESSES:
             name = COUNTER_ADDRESSES[addr]
             self.counters[name] = 0
@@ -373,8 +392,7 @@
                 else:
                     self._write(edge, event[2], event[3])
             elif kind == "bist":
-                self.bist = bool(event[2])
-                self._update_conditions(edge)
+                self._bist(edge, bool(event[2]), len(event) > 3 and bool(event[3]))
             elif kind == "word":
                 self._word(edge, bool(event[2]), int(event[3]))
                 self._advance(edge)
diff -ru a/model/test_hacc_model.py b/model/test_hacc_model.py
--- a/model/test_hacc_model.py
+++ b/model/test_hacc_model.py
@@ -6,7 +6,8 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from hacc_model import (ADDR_CTRL, ADDR_IRQ_STATUS, ADDR_STATUS, ADDR_WEIGHT, BEATS_PER_BURST, HEIGHT,
+from hacc_model import (ADDR_CTRL, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_STATUS, ADDR_WEIGHT,
+                        BEATS_PER_BURST, HEIGHT,
                         LANES, WIDTH, ZONES, HaccModel, accumulate, burst_events,
                         frame_events, frame_to_words, match_frame, matching_cycles,
                         pack_lanes, round_offset, sad_table, unpack_lanes, weight_events,
@@ -670,6 +671,80 @@
         self.assertIn((110, "register write during core reset ignored"), result.warnings)
 
 
+# BIST INTERRUPT
+class BistInterruptTest(unittest.TestCase):
+
+    def bist_run(self, extra, failed=True):
+        """BIST from edge 100 to its end at edge 5300, with extra events."""
+        model = HaccModel()
+        result = model.run([(100, "bist", True), (5300, "bist", False, failed)] + extra)
+        return model, result
+
+    def test_identification(self):
+        model = HaccModel()
+        model.run([(10, "write", ADDR_ID, 0), (20, "read", ADDR_ID)])
+        self.assertEqual(model.result.reads, [(20, ADDR_ID, 0x4843_0101)])
+
+    def test_failing_run_sets_bits_0_and_4(self):
+        _, result = self.bist_run([(5299, "read", ADDR_IRQ_STATUS), (5300, "read", ADDR_IRQ_STATUS)])
+        self.assertEqual(result.reads, [(5299, ADDR_IRQ_STATUS, 0), (5300, ADDR_IRQ_STATUS, 0x11)])
+
+    def test_passing_run_sets_bit_0_alone(self):
+        _, result = self.bist_run([(5300, "read", ADDR_IRQ_STATUS)], failed=False)
+        self.assertEqual(result.reads, [(5300, ADDR_IRQ_STATUS, 0x01)])
+
+        # an end with no result given is a pass
+        model = HaccModel()
+        result = model.run([(100, "bist", True), (5300, "bist", False), (5400, "read", ADDR_IRQ_STATUS)])
+        self.assertEqual(result.reads, [(5400, ADDR_IRQ_STATUS, 0x01)])
+
+    def test_bit_4_of_an_earlier_run_stays_set(self):
+        _, result = self.bist_run([(6000, "write", ADDR_IRQ_STATUS, 0x01), (7000, "bist", True),
+                                   (12200, "bist", False, False), (12300, "read", ADDR_IRQ_STATUS)])
+        self.assertEqual(result.reads, [(12300, ADDR_IRQ_STATUS, 0x11)])
+
+    def test_write_one_clears_bit_4(self):
+        _, result = self.bist_run([(5400, "write", ADDR_IRQ_STATUS, 0xFFFF_FFEF), (5401, "read", ADDR_IRQ_STATUS),
+                                   (5500, "write", ADDR_IRQ_STATUS, 0x10), (5501, "read", ADDR_IRQ_STATUS)])
+        self.assertEqual(result.reads, [(5401, ADDR_IRQ_STATUS, 0x10), (5501, ADDR_IRQ_STATUS, 0)])
+
+    def test_end_wins_over_clear_on_its_edge(self):
+        # bit 1 from a one-beat burst before BIST is cleared by the same write
+        for clear, expected in [(5299, 0x11), (5300, 0x11), (5301, 0x01)]:
+            _, result = self.bist_run([(10, "write", ADDR_CTRL, 1), (30, "beat", random_counts(2, 1)[0]),
+                                       (80, "write", ADDR_CTRL, 0), (90, "read", ADDR_IRQ_STATUS),
+                                       (clear, "write", ADDR_IRQ_STATUS, 0x12),
+                                       (5400, "read", ADDR_IRQ_STATUS)])
+            self.assertEqual(result.reads, [(90, ADDR_IRQ_STATUS, 0x02), (5400, ADDR_IRQ_STATUS, expected)], clear)
+
+    def test_enable_bit_4(self):
+        model, result = self.bist_run([(10, "write", ADDR_IRQ_ENABLE, 0xFFFF_FFF0), (20, "read", ADDR_IRQ_ENABLE),
+                                       (5400, "write", ADDR_IRQ_STATUS, 0x01)])
+        self.assertEqual(result.reads, [(20, ADDR_IRQ_ENABLE, 0x10)])
+        self.assertTrue(model.irq())
+        model.run([(5500, "write", ADDR_IRQ_ENABLE, 0x0F)])
+        self.assertFalse(model.irq())
+        model.run([(5600, "write", ADDR_IRQ_ENABLE, 0x1F), (5700, "write", ADDR_IRQ_STATUS, 0x10)])
+        self.assertFalse(model.irq())
+
+    def test_core_reset_during_run(self):
+        # the first run leaves bits 0 and 4 set, the second is stopped by the reset and its planned end is ignored
+        _, result = self.bist_run([(10, "write", ADDR_IRQ_ENABLE, 0x1F), (5400, "read", ADDR_IRQ_STATUS),
+                                   (5400, "read", ADDR_IRQ_ENABLE), (6000, "bist", True),
+                                   (7000, "reset", True), (7030, "reset", False),
+                                   (7100, "read", ADDR_IRQ_STATUS), (7100, "read", ADDR_IRQ_ENABLE),
+                                   (11200, "bist", False, True), (11300, "read", ADDR_IRQ_STATUS)])
+        self.assertEqual(result.reads, [(5400, ADDR_IRQ_STATUS, 0x11), (5400, ADDR_IRQ_ENABLE, 0x1F),
+                                        (7100, ADDR_IRQ_STATUS, 0), (7100, ADDR_IRQ_ENABLE, 0),
+                                        (11300, ADDR_IRQ_STATUS, 0)])
+
+    def test_second_start_is_masked(self):
+        _, result = self.bist_run([(2000, "bist", True), (5300, "read", ADDR_IRQ_STATUS),
+                                   (5350, "write", ADDR_IRQ_STATUS, 0x11), (5400, "bist", False, True),
+                                   (5500, "read", ADDR_IRQ_STATUS)])
+        self.assertEqual(result.reads, [(5300, ADDR_IRQ_STATUS, 0x11), (5500, ADDR_IRQ_STATUS, 0)])
+
+
 # DIRECTED VECTORS
 class VectorTest(unittest.TestCase):
 
