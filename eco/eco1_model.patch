Reference model change of release 1.1: a saturated shower is tagged with no vertex,
with unit tests of the change. Applied with patch -p1 by make eco1-source.
--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -298,6 +298,11 @@
 def tag_record(shower, vertex_list, table):
     result = extrapolate(shower, table)
     index, count = match(vertex_list, result.z0, result.t0)
+
+    # A clipped z0 or t0 lies in every slot whose bound clipped at the same
+    # end, so from release 1.1 a saturated shower is tagged with no vertex.
+    if result.z0_saturated or result.t0_saturated:
+        index, count = 0, 0
     return TagRecord(
         cluster=shower.cluster,
         index=index,
--- a/model/test_vtx_model.py
+++ b/model/test_vtx_model.py
@@ -331,6 +331,128 @@
         self.assertEqual(result.beats[0].records()[2].to_word(), 0)
 
 
+# Window 100 around vertices 2000 and -2000 clips a bound at each end of z and t
+EDGE_ENTRIES = [
+    (0, 0), (2000, 0), (-2000, 0), (0, 2000),
+    (0, -2000), (2000, 2000), (-2000, -2000), (2000, -2000),
+    (-2000, 2000),
+]
+
+ZERO_TABLE = [0] * 32
+
+# Entry 31 is one half, for t0 halves with s = -32768
+HALF_TABLE = [0] * 31 + [0x100]
+
+
+def edge_beats(extra_beats=0):
+    beats = [m.vertex_beat(EDGE_ENTRIES[4 * b:4 * b + 4]) for b in range(3)]
+    beats += [m.vertex_beat([(0, 0)]) for _ in range(extra_beats)]
+    beats[-1] = m.VertexBeat(beats[-1].data, beats[-1].keep, True)
+    return beats
+
+
+def edge_list(extra_beats=0):
+    return m.build_list(edge_beats(extra_beats), 100, 100)
+
+
+def shower_at(z0, t0, cluster=0):
+    """Return a shower whose z0 and t0 are exactly the targets with the zero table."""
+    if z0 >= 0:
+        return m.Shower(z0, 0, 0, t0, cluster)
+    return m.Shower(0, 2048, -z0, t0, cluster)
+
+
+class SaturatedShowerTest(unittest.TestCase):
+
+    def test_example_of_the_specification(self):
+        # zhi = sat12(2000 + 100) = 2047, and z0 = 3000 clips to 2047 inside it
+        vertex_list = one_record_list([(2000, 0)], hz=100)
+        self.assertEqual(vertex_list.slots[0].zhi, 2047)
+        self.assertEqual(m.match(vertex_list, 2047, 0), (0, 1))
+        record = m.tag_record(shower_at(3000, 0), vertex_list, ZERO_TABLE)
+        self.assertEqual((record.index, record.count, record.no_vertex), (0, 0, True))
+        self.assertEqual((record.z0, record.z0_saturated, record.t0_saturated), (2047, True, False))
+
+    def test_each_end_and_pair_of_ends(self):
+        # target z0 and t0, and the slot that the clipped values lie in
+        cases = [
+            (3000, 0, 1), (-3000, 0, 2), (0, 3000, 3), (0, -3000, 4),
+            (3000, 3000, 5), (-3000, -3000, 6), (3000, -3000, 7), (-3000, 3000, 8),
+            (2048, 50, 1), (-2049, -50, 2), (8191, 8191, 5), (-32767, -8192, 6),
+        ]
+        vertex_list = edge_list()
+        for z0, t0, slot in cases:
+            with self.subTest(z0=z0, t0=t0):
+                record = m.tag_record(shower_at(z0, t0, 7), vertex_list, ZERO_TABLE)
+                self.assertEqual(m.match(vertex_list, record.z0, record.t0), (slot, 1))
+                self.assertEqual((record.index, record.count, record.no_vertex), (0, 0, True))
+                self.assertEqual(record.z0, m.saturate(z0)[0])
+                self.assertEqual(record.t0, m.saturate(t0)[0])
+                self.assertEqual(record.z0_saturated, not -2048 <= z0 <= 2047)
+                self.assertEqual(record.t0_saturated, not -2048 <= t0 <= 2047)
+                self.assertEqual(record.cluster, 7)
+
+    def test_range_ends_still_tag(self):
+        cases = [(2047, 0, 1), (-2048, 0, 2), (0, 2047, 3), (0, -2048, 4), (2047, -2048, 7), (-2048, 2047, 8)]
+        vertex_list = edge_list()
+        for z0, t0, slot in cases:
+            with self.subTest(z0=z0, t0=t0):
+                record = m.tag_record(shower_at(z0, t0), vertex_list, ZERO_TABLE)
+                self.assertEqual((record.index, record.count, record.no_vertex), (slot, 1, False))
+                self.assertFalse(record.z0_saturated or record.t0_saturated)
+
+    def test_saturated_beyond_every_slot(self):
+        # clipped values (2047, 1000) and (1000, -2048) lie in no slot either
+        vertex_list = edge_list()
+        for z0, t0 in [(3000, 1000), (1000, -3000)]:
+            with self.subTest(z0=z0, t0=t0):
+                record = m.tag_record(shower_at(z0, t0), vertex_list, ZERO_TABLE)
+                self.assertEqual((record.index, record.count, record.no_vertex), (0, 0, True))
+
+    def test_rounding_at_the_ends(self):
+        # 2047.5 rounds to 2048 and saturates, 2047.4995 and -2048.5 round into the range
+        vertex_list = edge_list()
+        cases = [
+            (m.Shower(2048, 1, 1024, 0, 0), ZERO_TABLE, 0, 0),
+            (m.Shower(2048, 1, 1025, 0, 0), ZERO_TABLE, 1, 1),
+            (m.Shower(0, 241, 17408, 0, 0), ZERO_TABLE, 2, 1),
+            (m.Shower(0, 2049, 2048, 0, 0), ZERO_TABLE, 0, 0),
+            (m.Shower(0, 1, -32768, 2048, 0), HALF_TABLE, 0, 0),
+            (m.Shower(0, 2, -32768, 2048, 0), HALF_TABLE, 3, 1),
+            (m.Shower(0, 3, -32768, -2047, 0), HALF_TABLE, 4, 1),
+            (m.Shower(0, 3, -32768, -2048, 0), HALF_TABLE, 0, 0),
+        ]
+        for shower, table, index, count in cases:
+            with self.subTest(shower=shower):
+                record = m.tag_record(shower, vertex_list, table)
+                self.assertEqual((record.index, record.count), (index, count))
+                self.assertEqual(record.no_vertex, count == 0)
+
+    def test_saturated_record_word(self):
+        # 0x1A5 | 1<<20 | 0x7FF<<21 | 1<<45, with t0 = 0 and the truncated flag of a 4-beat list
+        record = m.tag_record(shower_at(3000, 0, 0x1A5), edge_list(), ZERO_TABLE)
+        self.assertEqual(record.to_word(), 0x2000FFF001A5)
+        record = m.tag_record(shower_at(3000, 0, 0x1A5), edge_list(extra_beats=6), ZERO_TABLE)
+        self.assertEqual(record.to_word(), 0xA000FFF001A5)
+
+    def test_untagged_counts_saturated_records(self):
+        # record 1 of the second beat is absent with saturated data, so it is zero and not counted
+        saturated = shower_at(3000, 3000)
+        tagged = shower_at(2047, 2047)
+        second = m.shower_beat([saturated, saturated, saturated], last=True)
+        beats = [m.shower_beat([saturated, tagged, saturated]), m.ShowerBeat(second.data, 0xFF00FF, True)]
+        output = m.tag_event(beats, edge_list(), ZERO_TABLE)
+        self.assertEqual([b.untagged for b in output], [2, 4])
+        self.assertEqual(m.bits(output[1].data, 48, 48), 0)
+        result = m.run_stream(edge_beats(), beats, 100, 100, ZERO_TABLE)
+        self.assertEqual(result.counters["UNTAGGED"], 4)
+        self.assertEqual(result.counters["SHOWERS"], 5)
+
+    def test_untagged_saturates_with_saturated_records(self):
+        beat = m.shower_beat([shower_at(3000, 0)] * 3)
+        self.assertEqual(m.tag_beat(beat, edge_list(), ZERO_TABLE, 65534).untagged, 65535)
+
+
 def read_memh(path):
     lines = path.read_text().splitlines()
     return lines[0], [line.strip() for line in lines[1:] if line.strip()]
