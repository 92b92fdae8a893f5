# Vertex tagger model tests

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import vtx_model as m  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Entry 2 is one half (Q3.9), entry 31 the largest factor
TABLE = [0] * 32
TABLE[1] = 0x200
TABLE[2] = 0x100
TABLE[31] = 0xFFF

# Entry i is 64i, so r = 8 subtracts exactly i from t
INDEX_TABLE = [64 * i for i in range(32)]

HALF_SLOPE = 2048
FULL_SLOPE = -32768


def one_record_list(entries, hz=0, ht=0):
    return m.build_list([m.vertex_beat(entries, last=True)], hz, ht)


class RoundingTest(unittest.TestCase):

    def test_z0_positive_half_rounds_up(self):
        # 10 - 1*1024/2048 = 9.5, half up gives 10
        self.assertEqual(m.extrapolate_z(10, 1, 1024), (10, False))

    def test_z0_negative_half_rounds_up(self):
        # 0 - 7*1024/2048 = -3.5, half up gives -3
        self.assertEqual(m.extrapolate_z(0, 7, 1024), (-3, False))

    def test_z0_minus_half_rounds_to_zero(self):
        # 0 - 1*1024/2048 = -0.5, half up gives 0
        self.assertEqual(m.extrapolate_z(0, 1, 1024), (0, False))

    def test_z0_negative_slope_half(self):
        # 5 + 1*1024/2048 = 5.5, half up gives 6
        self.assertEqual(m.extrapolate_z(5, 1, -1024), (6, False))

    def test_z0_just_below_half(self):
        # 10 - 1025/2048 = 9.49951, rounds to 9
        self.assertEqual(m.extrapolate_z(10, 1, 1025), (9, False))

    def test_t0_positive_half_rounds_up(self):
        # g = 256 at index 2, 10 - 1*256/512 = 9.5, half up gives 10
        self.assertEqual(m.extrapolate_t(10, 1, HALF_SLOPE, TABLE), (10, False))

    def test_t0_negative_half_rounds_up(self):
        # -10 - 1*256/512 = -10.5, half up gives -10
        self.assertEqual(m.extrapolate_t(-10, 1, HALF_SLOPE, TABLE), (-10, False))

    def test_t0_negative_half_of_odd_radius(self):
        # -100 - 3*256/512 = -101.5, half up gives -101
        self.assertEqual(m.extrapolate_t(-100, 3, HALF_SLOPE, TABLE), (-101, False))


class RadiusTest(unittest.TestCase):

    def test_zero_radius_keeps_z_and_t(self):
        # r = 0 leaves z0 = z and t0 = t whatever the slope and factor
        result = m.extrapolate(m.Shower(1234, 0, FULL_SLOPE, -567, 0), TABLE)
        self.assertEqual(result, m.Extrapolation(1234, -567, False, False))

    def test_full_radius_most_negative_slope(self):
        # z0 = 0 + 4095*16 = 65520 clips to 2047, t0 = 0 - 4095*4095/512 = -32751.998 clips to -2048
        result = m.extrapolate(m.Shower(0, 4095, -32768, 0, 0), TABLE)
        self.assertEqual(result, m.Extrapolation(2047, -2048, True, True))

    def test_full_radius_most_positive_slope(self):
        # z0 = 8191 - 4095*32767/2048 = -57327.0 clips to -2048, t0 = 8191 - 32751.998 clips to -2048
        result = m.extrapolate(m.Shower(8191, 4095, 32767, 8191, 0), TABLE)
        self.assertEqual(result, m.Extrapolation(-2048, -2048, True, True))

    def test_full_radius_small_slope(self):
        # z0 = 2047 - 4095/2048 = 2045.0005, rounds to 2045, index 0 gives g = 0
        result = m.extrapolate(m.Shower(2047, 4095, 1, 100, 0), TABLE)
        self.assertEqual(result, m.Extrapolation(2045, 100, False, False))


class SaturationTest(unittest.TestCase):

    def test_z0_top(self):
        # 2047 fits, 2048 and 8191 clip, 2047.5 rounds to 2048 and clips, 2047.4995 rounds to 2047
        self.assertEqual(m.extrapolate_z(2047, 0, 0), (2047, False))
        self.assertEqual(m.extrapolate_z(2048, 0, 0), (2047, True))
        self.assertEqual(m.extrapolate_z(8191, 0, 0), (2047, True))
        self.assertEqual(m.extrapolate_z(2048, 1, 1024), (2047, True))
        self.assertEqual(m.extrapolate_z(2048, 1, 1025), (2047, False))

    def test_z0_bottom(self):
        # 256*16384 = 2048*2048 gives -2048, 241*17408 gives -2048.5, 2049*2048 gives -2049
        self.assertEqual(m.extrapolate_z(0, 256, 16384), (-2048, False))
        self.assertEqual(m.extrapolate_z(0, 241, 17408), (-2048, False))
        self.assertEqual(m.extrapolate_z(0, 2049, 2048), (-2048, True))

    def test_t0_top(self):
        # 2047 fits, 2048 and 8191 clip, 2048 - 0.5 rounds to 2048 and clips, 2048 - 1 fits
        self.assertEqual(m.extrapolate_t(2047, 0, 0, TABLE), (2047, False))
        self.assertEqual(m.extrapolate_t(2048, 0, 0, TABLE), (2047, True))
        self.assertEqual(m.extrapolate_t(8191, 0, 0, TABLE), (2047, True))
        self.assertEqual(m.extrapolate_t(2048, 1, HALF_SLOPE, TABLE), (2047, True))
        self.assertEqual(m.extrapolate_t(2048, 2, HALF_SLOPE, TABLE), (2047, False))

    def test_t0_bottom(self):
        # -2048 fits, -2049 and -8192 clip, -2047 - 1.5 = -2048.5 fits, -2048 - 1.5 = -2049.5 clips
        self.assertEqual(m.extrapolate_t(-2048, 0, 0, TABLE), (-2048, False))
        self.assertEqual(m.extrapolate_t(-2049, 0, 0, TABLE), (-2048, True))
        self.assertEqual(m.extrapolate_t(-8192, 0, 0, TABLE), (-2048, True))
        self.assertEqual(m.extrapolate_t(-2047, 3, HALF_SLOPE, TABLE), (-2048, False))
        self.assertEqual(m.extrapolate_t(-2048, 3, HALF_SLOPE, TABLE), (-2048, True))


class TableIndexTest(unittest.TestCase):

    def test_index_boundaries(self):
        # |s| >> 10, with |s| clipped at 32767
        cases = {
            0: 0, 1023: 0, 1024: 1, -1023: 0, -1024: 1,
            31743: 30, 31744: 31, -31744: 31, 32767: 31, -32768: 31,
        }
        for slope, index in cases.items():
            with self.subTest(slope=slope):
                self.assertEqual(m.table_index(slope), index)

    def test_index_selects_entry(self):
        # r = 8 and g = 64i give t0 = 0 - i
        cases = {1023: 0, 1024: -1, 31743: -30, 31744: -31, -32768: -31, 32767: -31}
        for slope, t0 in cases.items():
            with self.subTest(slope=slope):
                self.assertEqual(m.extrapolate_t(0, 8, slope, INDEX_TABLE), (t0, False))


class BoundsTest(unittest.TestCase):

    def test_top_saturation(self):
        # 2047 + 255 = 2302 clips to 2047, 2047 - 255 = 1792
        self.assertEqual(m.bounds(2047, 2047, 255, 255), m.Bounds(1792, 2047, 1792, 2047))

    def test_bottom_saturation(self):
        # -2048 - 255 clips to -2048, -2048 + 255 = -1793
        self.assertEqual(m.bounds(-2048, -2048, 255, 255), m.Bounds(-2048, -1793, -2048, -1793))

    def test_mixed_saturation(self):
        # 1900 + 255 = 2155 clips, -1900 - 255 = -2155 clips
        self.assertEqual(m.bounds(1900, -1900, 255, 255), m.Bounds(1645, 2047, -2048, -1645))

    def test_exact_limits(self):
        # 1792 + 255 = 2047 and -1793 - 255 = -2048 land on the limits
        self.assertEqual(m.bounds(1792, -1793, 255, 255), m.Bounds(1537, 2047, -2048, -1538))

    def test_inclusive_compare(self):
        # bounds(100, -50, 5, 3) are z in [95, 105] and t in [-53, -47]
        slot = m.bounds(100, -50, 5, 3)
        self.assertEqual(slot, m.Bounds(95, 105, -53, -47))
        for z0, t0 in [(95, -53), (105, -47), (95, -47), (105, -53)]:
            self.assertTrue(m.compatible(slot, z0, t0), (z0, t0))
        for z0, t0 in [(94, -50), (106, -50), (100, -54), (100, -46)]:
            self.assertFalse(m.compatible(slot, z0, t0), (z0, t0))
        self.assertFalse(m.compatible(None, 100, -50))


class ListTest(unittest.TestCase):

    def test_lowest_index_with_holes(self):
        # beat 0 empty, beat 1 entry 0 empty and entry 1 far, so slots 6, 7 and 8 match
        beats = [
            m.vertex_beat([None, None, None, None]),
            m.vertex_beat([None, (500, 500), (0, 0), (0, 0)]),
            m.vertex_beat([(0, 0)], last=True),
        ]
        vertex_list = m.build_list(beats, 0, 0)
        self.assertEqual([v for v, s in enumerate(vertex_list.slots) if s], [5, 6, 7, 8])
        self.assertEqual(m.match(vertex_list, 0, 0), (6, 3))

    def test_full_list_count(self):
        # eight beats of four entries at (0, 0) give 32 matches
        beats = [m.vertex_beat([(0, 0)] * 4, last=b == 7) for b in range(8)]
        vertex_list = m.build_list(beats, 0, 0)
        self.assertEqual(m.match(vertex_list, 0, 0), (0, 32))
        record = m.tag_record(m.Shower(0, 0, 0, 0, 0), vertex_list, TABLE)
        # count 32 is 0b100000 in bits [19:14]
        self.assertEqual(record.to_word(), 0x80000)

    def test_empty_list(self):
        # one beat without keep bits and with tlast
        vertex_list = m.build_list([m.VertexBeat(0xABCDEF, 0, True)], 255, 255)
        self.assertTrue(vertex_list.complete)
        self.assertEqual((vertex_list.beats, vertex_list.dropped), (1, 0))
        self.assertEqual(vertex_list.slots, [None] * 32)
        record = m.tag_record(m.Shower(0, 0, 0, 0, 7), vertex_list, TABLE)
        self.assertEqual((record.index, record.count, record.no_vertex), (0, 0, True))

    def test_truncated_list(self):
        # only beats 8 and 9 hold the matching vertex, and both are dropped
        beats = [m.vertex_beat([(1000, 1000)] * 4) for _ in range(8)]
        beats += [m.vertex_beat([(0, 0)] * 4), m.vertex_beat([(0, 0)] * 4, last=True)]
        vertex_list = m.build_list(beats, 10, 10)
        self.assertEqual((vertex_list.beats, vertex_list.dropped), (10, 2))
        self.assertTrue(vertex_list.truncated and vertex_list.complete)
        self.assertEqual(m.match(vertex_list, 0, 0), (0, 0))
        record = m.tag_record(m.Shower(0, 0, 0, 0, 0), vertex_list, TABLE)
        # no vertex in bit 20 and truncated in bit 47
        self.assertEqual(record.to_word(), 0x800000100000)

    def test_eight_beats_not_truncated(self):
        beats = [m.vertex_beat([(0, 0)], last=b == 7) for b in range(8)]
        self.assertFalse(m.build_list(beats, 0, 0).truncated)

    def test_partly_kept_entry(self):
        # keep 0x0FF sets entries 0 and 1, bits [8:6] = 0b011 half-keep entry 2
        beat = m.vertex_beat([(0, 0)] * 4, last=True)
        vertex_list = m.build_list([m.VertexBeat(beat.data, 0x0FF, True)], 0, 0)
        self.assertEqual([s is not None for s in vertex_list.slots[:4]], [True, True, False, False])
        self.assertEqual(vertex_list.protocol_errors, 1)

    def test_bounds_from_window(self):
        # entry (2047, -2048) with hz = 255 and ht = 1
        vertex_list = one_record_list([(2047, -2048)], hz=255, ht=1)
        self.assertEqual(vertex_list.slots[0], m.Bounds(1792, 2047, -2048, -2047))


class RecordTest(unittest.TestCase):

    def test_shower_packing(self):
        # 5 | 3<<13 | 0xFFFF<<25 | 0x3FFE<<41 | 0x1FF<<55
        shower = m.Shower(z=5, r=3, slope=-1, t=-2, cluster=0x1FF)
        self.assertEqual(shower.to_word(), 0xFFFFFDFFFE006005)
        self.assertEqual(m.Shower.from_word(0xFFFFFDFFFE006005), shower)

    def test_tag_packing(self):
        # 0x1A5 | 6<<9 | 3<<14 | 0xFFF<<21 | 5<<33 | 1<<46 | 1<<47
        record = m.TagRecord(0x1A5, 6, 3, False, -1, 5, False, True, True)
        self.assertEqual(record.to_word(), 0xC00BFFE0CDA5)
        self.assertEqual(m.TagRecord.from_word(0xC00BFFE0CDA5), record)

    def test_beat_packing(self):
        # clusters 1, 2, 3 with no vertex give 0x100001, 0x100002, 0x100003 at bits 0, 48, 96
        beat = m.shower_beat([m.Shower(0, 0, 0, 0, c) for c in (1, 2, 3)], last=True)
        tagged = m.tag_beat(beat, one_record_list([]), TABLE)
        self.assertEqual(tagged.data, 0x000000100003000000100002000000100001)
        self.assertEqual((tagged.keep, tagged.last, tagged.untagged), (0b111, True, 3))

    def test_partly_kept_record(self):
        # keep 0x0FFF sets record 0 and half of record 1, record 2 has data but no keep
        beat = m.shower_beat([m.Shower(0, 0, 0, 0, c) for c in (1, 2, 3)])
        partial = m.ShowerBeat(beat.data, 0x0FFF, False)
        tagged = m.tag_beat(partial, one_record_list([]), TABLE)
        self.assertEqual((tagged.data, tagged.keep, tagged.untagged), (0x100001, 0b001, 1))
        self.assertEqual(m.shower_protocol_errors(partial), 1)

    def test_untagged_saturates(self):
        # 65534 plus three untagged records stops at 65535
        beat = m.shower_beat([m.Shower(0, 0, 0, 0, 0)] * 3)
        self.assertEqual(m.tag_beat(beat, one_record_list([]), TABLE, 65534).untagged, 65535)


class EventTest(unittest.TestCase):

    def test_untagged_accumulates(self):
        # the vertex at (0, 0) tags records at z = 0 and misses those at z = 100
        near = m.Shower(0, 0, 0, 0, 0)
        far = m.Shower(100, 0, 0, 0, 0)
        beats = [
            m.shower_beat([far, near, far]),
            m.shower_beat([None, None, None]),
            m.shower_beat([None, far, near], last=True),
        ]
        output = m.tag_event(beats, one_record_list([(0, 0)]), TABLE)
        self.assertEqual([b.untagged for b in output], [2, 2, 3])
        self.assertEqual([b.keep for b in output], [0b111, 0b000, 0b110])
        self.assertEqual(output[1].data, 0)

    def test_pairing_by_order(self):
        # event 0 meets the vertex at z = 0 and event 1 the one at z = 100, which misses z0 = 0
        lists = [m.vertex_beat([(0, 0)], last=True), m.vertex_beat([(100, 0)], last=True)]
        near = m.Shower(0, 0, 0, 0, 0)
        events = [m.shower_beat([near], last=True), m.shower_beat([near], last=True)]
        result = m.run_stream(lists, events, 0, 0, TABLE)
        self.assertEqual([b.untagged for b in result.beats], [0, 1])
        self.assertEqual(result.counters, {
            "EVENTS": 2, "SHOWERS": 2, "UNTAGGED": 1,
            "LISTS": 2, "DROPPED_BEATS": 0, "PROTOCOL_ERRORS": 0,
        })

    def test_untagged_restarts_each_event(self):
        far = m.Shower(100, 0, 0, 0, 0)
        lists = [m.vertex_beat([], last=True)] * 2
        events = [m.shower_beat([far], last=True), m.shower_beat([far], last=True)]
        result = m.run_stream(lists, events, 0, 0, TABLE)
        self.assertEqual([b.untagged for b in result.beats], [1, 1])

    def test_event_waits_for_list(self):
        # the second list never closes, so the second event never starts
        lists = [m.vertex_beat([(0, 0)], last=True), m.vertex_beat([(0, 0)])]
        near = m.Shower(0, 0, 0, 0, 0)
        events = [m.shower_beat([near], last=True), m.shower_beat([near], last=True)]
        result = m.run_stream(lists, events, 0, 0, TABLE)
        self.assertEqual((len(result.beats), result.events_started), (1, 1))
        self.assertEqual((result.shower_beats_accepted, result.vertex_beats_accepted), (1, 2))
        self.assertEqual(result.counters["LISTS"], 1)

    def test_queue_holds_three_lists(self):
        # one event frees one slot, so lists 0 to 3 are taken and 4 and 5 wait
        lists = [m.vertex_beat([], last=True)] * 6
        events = [m.shower_beat([None], last=True)]
        result = m.run_stream(lists, events, 0, 0, TABLE)
        self.assertEqual((result.vertex_beats_accepted, result.counters["LISTS"]), (4, 4))

    def test_stream_counters(self):
        # 10-beat list drops 2, its partial entry sits in a dropped beat and still counts
        vertex = [m.vertex_beat([(0, 0)] * 4) for _ in range(9)]
        vertex.append(m.VertexBeat(0, 0b001, True))
        record = m.Shower(0, 0, 0, 0, 0)
        beat = m.shower_beat([record, record, record], last=True)
        showers = [m.ShowerBeat(beat.data, 0xF0FFFF, True)]
        result = m.run_stream(vertex, showers, 0, 0, TABLE)
        self.assertEqual(result.counters, {
            "EVENTS": 1, "SHOWERS": 2, "UNTAGGED": 0,
            "LISTS": 1, "DROPPED_BEATS": 2, "PROTOCOL_ERRORS": 2,
        })
        self.assertTrue(all(r.truncated for r in result.beats[0].records()[:2]))
        self.assertEqual(result.beats[0].records()[2].to_word(), 0)


def read_memh(path):
    lines = path.read_text().splitlines()
    return lines[0], [line.strip() for line in lines[1:] if line.strip()]


class CaseFileTest(unittest.TestCase):

    def setUp(self):
        header, lines = read_memh(CASES / "arith_table.memh")
        self.assertEqual(header, "// generated by model/gen_cases.py")
        self.assertEqual(len(lines), 32)
        self.assertTrue(all(len(line) == 3 for line in lines))
        self.table = [int(line, 16) for line in lines]

        header, self.lines = read_memh(CASES / "arith_vectors.memh")
        self.assertEqual(header, "// generated by model/gen_cases.py")
        self.assertEqual(len(self.lines), 256)
        self.assertTrue(all(len(line) == 24 for line in self.lines))

    def vectors(self):
        for line in self.lines:
            word = int(line, 16)
            yield m.Shower.from_word(word >> 32), word

    def test_files_match_generator(self):
        for path, text in gen_cases.generate().items():
            with self.subTest(path=path.name):
                self.assertEqual(path.read_text(), text)

    def test_table_corners(self):
        self.assertIn(0x000, self.table)
        self.assertIn(0xFFF, self.table)
        self.assertGreater(len(set(self.table)), 16)

    def test_vectors_match_model(self):
        for number, (shower, word) in enumerate(self.vectors()):
            with self.subTest(line=number + 2):
                result = m.extrapolate(shower, self.table)
                self.assertEqual(m.signed(m.bits(word, 20, 12), 12), result.z0)
                self.assertEqual(m.signed(m.bits(word, 8, 12), 12), result.t0)
                self.assertEqual(m.bits(word, 2, 6), 0)
                self.assertEqual(bool(m.bits(word, 1, 1)), result.t0_saturated)
                self.assertEqual(bool(m.bits(word, 0, 1)), result.z0_saturated)

    def test_vectors_cover_corners(self):
        seen = set()
        for shower, word in self.vectors():
            seen.add(("index", m.table_index(shower.slope)))
            z_numerator = (shower.z << 11) - shower.r * shower.slope
            g = self.table[m.table_index(shower.slope)]
            t_numerator = (shower.t << 9) - shower.r * g
            result = m.extrapolate(shower, self.table)
            if z_numerator % 2048 == 1024:
                seen.add(("z half", z_numerator > 0))
            if t_numerator % 512 == 256:
                seen.add(("t half", t_numerator > 0))
            if result.z0_saturated:
                seen.add(("z saturated", result.z0 > 0))
            if result.t0_saturated:
                seen.add(("t saturated", result.t0 > 0))
            if result.z0 in (-2048, 2047) and not result.z0_saturated:
                seen.add(("z limit", result.z0))
            if result.t0 in (-2048, 2047) and not result.t0_saturated:
                seen.add(("t limit", result.t0))
            seen.add(("r", shower.r, shower.slope))
        expected = {("index", i) for i in range(32)}
        for name in ("z half", "t half"):
            expected |= {(name, True), (name, False)}
        for name in ("z saturated", "t saturated"):
            expected |= {(name, True), (name, False)}
        expected |= {("z limit", -2048), ("z limit", 2047), ("t limit", -2048), ("t limit", 2047)}
        expected |= {("r", 4095, -32768), ("r", 4095, 32767)}
        self.assertLessEqual(expected, seen)
        self.assertTrue(any(shower.r == 0 for shower, _ in self.vectors()))


if __name__ == "__main__":
    unittest.main(verbosity=2)
