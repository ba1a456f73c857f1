import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hdr_model as model
from hdr_model import Entry, Params

SMOOTH = dict(bp1=1024, bp2=2048, bp3=3072, base0=0, base1=1040, base2=2096, base3=3176)
FLAT = (0, 0, 0, 0)


class EntryTest(unittest.TestCase):
    def test_fields(self):
        entry = Entry.from_bits(0xFFFC_03FD_FE00_01FF)
        self.assertEqual(entry, Entry(511, 0, (-128, 127, -1, 0), 16383))

    def test_low_offset(self):
        entry = Entry.from_bits(0x2AA00)
        self.assertEqual((entry.off_h, entry.off_l), (0, 0x155))

    def test_round_trip(self):
        entry = Entry(17, 300, (-5, 20, -128, 127), 15872)
        self.assertEqual(Entry.from_bits(entry.to_bits()), entry)


class OffsetTest(unittest.TestCase):
    def test_subtract(self):
        self.assertEqual(model.offset(100, 30), 70)

    def test_floor(self):
        self.assertEqual(model.offset(20, 30), 0)
        self.assertEqual(model.offset(511, 511), 0)
        self.assertEqual(model.offset(0, 511), 0)


class SegmentTest(unittest.TestCase):
    def test_monotonic(self):
        params = Params(**SMOOTH)
        found = [model.segment(x, params) for x in (0, 1023, 1024, 2047, 2048, 3071, 3072, 4095)]
        self.assertEqual(found, [0, 0, 1, 1, 2, 2, 3, 3])

    def test_bp2_above_bp3(self):
        params = Params(bp1=600, bp2=3000, bp3=2000)
        found = [model.segment(x, params) for x in (599, 600, 1999, 2000, 2999, 3000, 4095)]
        self.assertEqual(found, [0, 1, 1, 3, 3, 3, 3])

    def test_bp1_above_bp2(self):
        params = Params(bp1=3000, bp2=1000, bp3=3500)
        found = [model.segment(x, params) for x in (999, 1000, 2999, 3000, 3499, 3500)]
        self.assertEqual(found, [0, 2, 2, 2, 2, 3])

    def test_equal_breakpoints(self):
        self.assertEqual(model.segment(0, Params()), 3)
        params = Params(bp1=64, bp2=3000, bp3=3000)
        found = [model.segment(x, params) for x in (63, 64, 2999, 3000)]
        self.assertEqual(found, [0, 1, 1, 3])


class CurveTest(unittest.TestCase):
    def test_segment_one(self):
        # d = 476, 476 * 138 + 64 = 65752, >> 7 = 513
        self.assertEqual(model.curve(1500, (0, 10, 0, 0), Params(**SMOOTH)), 1553)

    def test_zero(self):
        self.assertEqual(model.curve(0, (127, 0, 0, 0), Params(**SMOOTH)), 0)

    def test_steepest(self):
        # d = 1023, 1023 * 255 + 64 = 260929, >> 7 = 2038
        self.assertEqual(model.curve(4095, (0, 0, 0, 127), Params(**SMOOTH)), 5214)

    def test_flat(self):
        self.assertEqual(model.curve(4095, (0, 0, 0, -128), Params(base3=5000)), 5000)

    def test_half_rounds_up(self):
        params = Params(base3=100)
        self.assertEqual(model.curve(1, (0, 0, 0, -64), params), 101)
        self.assertEqual(model.curve(1, (0, 0, 0, -65), params), 100)
        self.assertEqual(model.curve(3, (0, 0, 0, -64), params), 102)

    def test_saturation(self):
        # 4095 * 255 + 64 = 1044289, >> 7 = 8158
        steep = (0, 0, 0, 127)
        self.assertEqual(model.curve(4095, steep, Params(base3=8000)), 16158)
        self.assertEqual(model.curve(4095, steep, Params(base3=8225)), 16383)
        self.assertEqual(model.curve(4095, steep, Params(base3=8226)), 16383)
        self.assertEqual(model.curve(4095, steep, Params(base3=16383)), 16383)

    def test_non_monotonic(self):
        # segment 3 from 2000, so 3500 is d = 1500 on base3, not d = 500 on base2
        params = Params(bp1=600, bp2=3000, bp3=2000, base0=3000, base1=7596, base2=12000, base3=15000)
        self.assertEqual(model.curve(3500, (0, 0, 0, -64), params), 15750)


class StitchTest(unittest.TestCase):
    def test_exact(self):
        self.assertEqual(model.stitch(1000, 15360), 15000)

    def test_half_rounds_up(self):
        self.assertEqual(model.stitch(1, 512), 1)
        self.assertEqual(model.stitch(1, 511), 0)
        self.assertEqual(model.stitch(3, 512), 2)

    def test_ratio_zero(self):
        self.assertEqual(model.stitch(16383, 0), 0)

    def test_largest(self):
        # 16383 * 16383 + 512 = 268403201, >> 10 = 262112, so sat_18 never acts
        self.assertEqual(model.stitch(16383, 16383), 262112)


class BlendTest(unittest.TestCase):
    params = Params(t_lo=1000, k=4)

    def test_regions(self):
        self.assertEqual(model.blend(999, 5, self.params), 999)
        self.assertEqual(model.blend(1000, 5, self.params), 1000)
        self.assertEqual(model.blend(1016, 5, self.params), 5)

    def test_positive_half(self):
        self.assertEqual(model.blend(1001, 1009, self.params), 1002)

    def test_negative_half(self):
        # -8 / 16 = -0.5 rounds to 0, and -24 / 16 = -1.5 rounds to -1
        self.assertEqual(model.blend(1001, 993, self.params), 1001)
        self.assertEqual(model.blend(1003, 995, self.params), 1002)

    def test_negative_floor(self):
        # (-35 + 8) >> 4 = -2, where a division toward zero gives -1
        self.assertEqual(model.blend(1005, 998, self.params), 1003)
        # (-15225 + 8) >> 4 = -952
        self.assertEqual(model.blend(1015, 0, self.params), 63)

    def test_k0(self):
        params = Params(t_lo=500, k=0)
        self.assertEqual(model.blend(499, 9, params), 499)
        self.assertEqual(model.blend(500, 9, params), 500)
        self.assertEqual(model.blend(501, 9, params), 9)

    def test_end_above_14_bits(self):
        # t_lo + W = 24575 needs the fifteenth bit
        self.assertEqual(model.blend(16383, 0, Params(t_lo=16383, k=13)), 16383)

    def test_widest(self):
        # 6383 * 245729 + 4096 = 1568492303, >> 13 = 191466
        self.assertEqual(model.blend(16383, 262112, Params(t_lo=10000, k=13)), 207849)

    def test_saturate(self):
        self.assertEqual(model.saturate(-3, 20), 0)
        self.assertEqual(model.saturate(1 << 20, 20), (1 << 20) - 1)


class AdaptTest(unittest.TestCase):
    params = Params(adapt_en=1, t_lo=1000, k=4, step=255)

    def test_down(self):
        self.assertEqual(model.adapt(300, 1005, 2000, self.params), 45)
        self.assertEqual(model.adapt(255, 1005, 2000, self.params), 0)

    def test_clamp_zero(self):
        self.assertEqual(model.adapt(100, 1005, 2000, self.params), 0)

    def test_up(self):
        self.assertEqual(model.adapt(16000, 1005, 10, self.params), 16255)

    def test_clamp_max(self):
        self.assertEqual(model.adapt(16300, 1005, 10, self.params), 16383)
        self.assertEqual(model.adapt(16383, 1005, 10, self.params), 16383)

    def test_equal(self):
        self.assertEqual(model.adapt(7000, 1005, 1005, self.params), 7000)

    def test_overlap_edges(self):
        self.assertEqual(model.adapt(7000, 999, 10, self.params), 7000)
        self.assertEqual(model.adapt(7000, 1000, 10, self.params), 7255)
        self.assertEqual(model.adapt(7000, 1015, 10, self.params), 7255)
        self.assertEqual(model.adapt(7000, 1016, 10, self.params), 7000)

    def test_disabled(self):
        params = Params(adapt_en=0, t_lo=1000, k=4, step=255)
        self.assertEqual(model.adapt(7000, 1005, 10, params), 7000)

    def test_end_above_14_bits(self):
        params = Params(adapt_en=1, t_lo=16383, k=13, step=3)
        self.assertEqual(model.adapt(7000, 16383, 10, params), 7003)

    def test_k0(self):
        params = Params(adapt_en=1, t_lo=500, k=0, step=3)
        self.assertEqual(model.adapt(7000, 500, 10, params), 7003)
        self.assertEqual(model.adapt(7000, 501, 10, params), 7000)


# xh = 1700 gives yh = 1737, xl = 120 gives yl = 122, lo = 1906,
# term = (201 * 169 + 1024) >> 11 = 17
COLUMN = Entry(100, 80, (2, 4, 7, 10), 16000)
COLUMN_PARAMS = Params(adapt_en=1, t_lo=1536, k=11, step=4, **SMOOTH)


class ColumnTest(unittest.TestCase):
    def test_overlap(self):
        pixel, entry, write = model.column(1800, 200, COLUMN, COLUMN_PARAMS)
        self.assertEqual(pixel, 1754)
        self.assertEqual(entry, Entry(100, 80, (2, 4, 7, 10), 15996))
        self.assertTrue(write)

    def test_below(self):
        pixel, entry, write = model.column(1000, 200, COLUMN, COLUMN_PARAMS)
        self.assertEqual(pixel, 914)
        self.assertEqual(entry, COLUMN)
        self.assertFalse(write)


def single_column_table(lanes, lane, beat, entry, filler):
    words = [[filler.to_bits() | filler.to_bits() << 64] * model.WORDS for _ in range(lanes)]
    shift = 64 * (beat % 2)
    word = words[lane][beat // 2] & ~(((1 << 64) - 1) << shift)
    words[lane][beat // 2] = word | entry.to_bits() << shift
    return words


def dark_row(lanes):
    return [[(0, 0)] * lanes for _ in range(model.BEATS)]


class TableTest(unittest.TestCase):
    lanes = 8
    filler = Entry(5, 6, FLAT, 1024)

    def test_adapt_over_rows(self):
        # with step 255 the ratio goes 16000, 15745, 15490, and row 2 reads 15745:
        # lo = 1876, term = (201 * 139 + 1024) >> 11 = 14
        params = Params(adapt_en=1, t_lo=1536, k=11, step=255, **SMOOTH)
        words = single_column_table(self.lanes, 3, 1, COLUMN, self.filler)
        rows = []
        for _ in range(2):
            row = dark_row(self.lanes)
            row[1][3] = (1800, 200)
            rows.append(row)
        pixels, final = model.run(words, params, rows)
        self.assertEqual(len(pixels), 2 * model.BEATS)
        self.assertEqual(pixels[1][3], 1754)
        self.assertEqual(pixels[model.BEATS + 1][3], 1751)
        self.assertEqual(final[3][0] >> 114, 15490)
        self.assertEqual(final[3][0] & ((1 << 114) - 1), words[3][0] & ((1 << 114) - 1))
        self.assertEqual(sum(final[lane] != words[lane] for lane in range(self.lanes)), 1)

    def test_no_write_outside_overlap(self):
        params = Params(adapt_en=1, t_lo=1536, k=11, step=255, **SMOOTH)
        words = single_column_table(self.lanes, 0, 0, COLUMN, self.filler)
        table = model.Table(words, params)
        pixels = table.row(dark_row(self.lanes))
        self.assertEqual(table.writes, [])
        self.assertEqual(table.words, words)
        self.assertEqual(pixels[0], [0] * self.lanes)

    def test_disabled(self):
        params = Params(adapt_en=0, t_lo=0, k=13, step=255)
        table = model.Table(single_column_table(self.lanes, 0, 0, COLUMN, self.filler), params)
        table.row(dark_row(self.lanes))
        self.assertEqual(table.writes, [])

    def test_one_write_a_word(self):
        # every column sits in an overlap that starts at 0
        params = Params(adapt_en=1, t_lo=0, k=13, step=1)
        table = model.Table(single_column_table(self.lanes, 0, 0, COLUMN, self.filler), params)
        table.row(dark_row(self.lanes))
        self.assertEqual(len(table.writes), self.lanes * model.WORDS)
        self.assertEqual(len(set(table.writes)), self.lanes * model.WORDS)


class BusTest(unittest.TestCase):
    def test_columns(self):
        bus = model.pack_columns([(0x123, 0x456), (0xABC, 0xDEF)])
        self.assertEqual(bus, 0xDEF_ABC_456_123)
        self.assertEqual(model.unpack_columns(bus, 2), [(0x123, 0x456), (0xABC, 0xDEF)])

    def test_pixels(self):
        self.assertEqual(model.pack_pixels([0x12345, 0xFFFFF]), 0xFFFFF_12345)


class ParamsTest(unittest.TestCase):
    def test_limits(self):
        with self.assertRaises(ValueError):
            Params(k=14)
        with self.assertRaises(ValueError):
            Params(t_lo=16384)


if __name__ == "__main__":
    unittest.main()
