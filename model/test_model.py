import random
import tempfile
import unittest
from pathlib import Path

import coefficients
import make_cases
from olifants_model import (Engine, Law, LawMemories, add_tree, apodize, beamform,
                            interpolate, tau_max)

TAPS = 4
TAU_MAX = 8143


def word(tau0, pd=-1, pk=0, weight=1024):
    return Law(tau0, pd, pk, weight).pack()


def engine(tau0, pd=-1, pk=0):
    return Engine(Law(tau0, pd, pk, 0), TAPS)


def run(laws, fire_len, streams):
    return beamform(TAPS, laws, fire_len, streams)


class LawWordTest(unittest.TestCase):

    def test_fields(self):
        packed = word(0x1FFF, -2**19, 2**19 - 1, 2047)
        self.assertEqual(packed, 0xFFFC00003FFFFFFF)
        self.assertEqual(Law.unpack(packed), Law(8191, -524288, 524287, 2047))
        self.assertEqual(Law.unpack(0x0010_0000_8000_0801), Law(2, 1, 1, 1))

    def test_field_limits(self):
        for bad in (Law(8192, 0, 0, 0), Law(0, 2**19, 0, 0), Law(0, 0, -2**19 - 1, 0),
                    Law(0, 0, 0, 2048)):
            with self.assertRaises(ValueError):
                bad.pack()


class RecursionTest(unittest.TestCase):

    def test_tau_max_by_taps(self):
        self.assertEqual([tau_max(taps) for taps in range(2, 7)],
                         [8175, 8159, 8143, 8127, 8111])

    def test_constant_law(self):
        unit = engine(100, pd=-1, pk=0)
        advances = [unit.step() for _ in range(2000)]
        self.assertEqual(sum(advances), 0)
        self.assertEqual((unit.tau, unit.d, unit.k, unit.range_flag), (100, -1, 0, 0))

    def test_zero_decision_advances(self):
        unit = engine(100, pd=0, pk=0)
        steps = []
        for _ in range(3):
            adv = unit.step()
            steps.append((adv, unit.tau, unit.d, unit.k))
        self.assertEqual(steps, [(1, 101, -524288, -1),
                                 (0, 101, -524289, -1),
                                 (0, 101, -524290, -1)])

    def test_large_increment_advances_every_sample(self):
        unit = engine(32, pd=0, pk=2**19 - 1)
        advances = [unit.step() for _ in range(1023)]
        self.assertEqual(advances, [1] * 1023)
        self.assertEqual((unit.tau, unit.d, unit.k), (1055, -523776, 523264))

        self.assertEqual(unit.step(), 0)
        self.assertEqual((unit.tau, unit.d, unit.k), (1055, -512, 523264))
        self.assertEqual(unit.step(), 1)

    def test_decision_floor(self):
        unit = engine(100, pd=-2**19, pk=-2**19)
        decisions = []
        for _ in range(5):
            self.assertEqual(unit.step(), 0)
            decisions.append(unit.d)
        self.assertEqual(decisions, [-1048576, -1572864, -2097152, -2097152, -2097152])
        self.assertEqual(unit.k, -524288)

    def test_tau_clamps(self):
        presets = [(0, 32, 1), (31, 32, 1), (32, 32, 0), (8143, 8143, 0),
                   (8144, 8143, 1), (8191, 8143, 1)]
        for tau0, tau, range_flag in presets:
            unit = engine(tau0)
            self.assertEqual((unit.tau, unit.range_flag), (tau, range_flag), tau0)

    def test_step_into_tau_max(self):
        unit = engine(8141, pd=0, pk=2**19 - 1)
        steps = []
        for _ in range(4):
            unit.step()
            steps.append((unit.tau, unit.range_flag))
        self.assertEqual(steps, [(8142, 0), (8143, 0), (8143, 1), (8143, 1)])

    def test_range_at_tau_max_needs_advance(self):
        unit = engine(8143, pd=0, pk=0)
        unit.step()
        self.assertEqual((unit.tau, unit.range_flag), (8143, 1))


class StageTest(unittest.TestCase):

    def test_table_rows(self):
        self.assertEqual(coefficients.table(TAPS)[0], [0, 1024, 0, 0])
        self.assertEqual(coefficients.table(TAPS)[8], [-64, 576, 576, -64])
        self.assertEqual(coefficients.gain(TAPS), 1.25)

    def test_dc_gain_every_phase(self):
        for taps in range(2, 7):
            for phase, row in enumerate(coefficients.table(taps)):
                self.assertEqual(len(row), taps)
                self.assertEqual(sum(row), 1024, (taps, phase))

    def test_interpolator_rounding(self):
        row = coefficients.table(TAPS)[8]
        self.assertEqual(interpolate(row, [1000, 0, 0, 0]), -62)
        self.assertEqual(interpolate(row, [1000, 1000, 0, 0]), 500)
        self.assertEqual(interpolate(row, [-2048, 2047, 2047, -2048]), 2559)
        self.assertEqual(interpolate(row, [2047, -2048, -2048, 2047]), -2560)

    def test_interpolator_sizing(self):
        for taps in range(2, 7):
            for row in coefficients.table(taps):
                worst = [-2048 if c > 0 else 2047 for c in row]
                best = [2047 if c > 0 else -2048 for c in row]
                self.assertLessEqual(interpolate(row, best), 4095)
                self.assertGreaterEqual(interpolate(row, worst), -4096)
        with self.assertRaises(AssertionError):
            interpolate([2047, 2047, 2047, 2047], [2047] * 4)

    def test_apodizer_rounding(self):
        self.assertEqual(apodize(1, 256), 1)
        self.assertEqual(apodize(-1, 256), 0)
        self.assertEqual(apodize(2559, 2047), 10231)
        self.assertEqual(apodize(-2560, 2047), -10235)
        self.assertEqual(apodize(-4096, 2047), -16376)

    def test_adder_rounding(self):
        self.assertEqual(add_tree([1, 0, 0, 0, 0, 0, 0, 0]), 1)
        self.assertEqual(add_tree([-1, 0, 0, 0, 0, 0, 0, 0]), 0)
        self.assertEqual(add_tree([-7, 0, 0, 0, 0, 0, 0, 0]), -3)
        self.assertEqual(add_tree([8192] * 7 + [8191]), 32767)
        self.assertEqual(add_tree([-8192] * 8), -32768)
        self.assertEqual(add_tree([-8192] * 7 + [-8193]), -32768)


class FiringTest(unittest.TestCase):

    def test_taps_before_sample_zero(self):
        laws = [[word(32)] * 8, [word(40)] * 8]
        streams = [[1000] * 12] * 8
        firing = run(laws, 8, streams)
        self.assertEqual([sums[0] for sums in firing.sums], [0, 0, 0, 8000, 8000, 8000, 8000, 8000])
        self.assertEqual([sums[1] for sums in firing.sums], [0, 0, -496, 4000, 8504, 8000, 8000, 8000])
        self.assertEqual(firing.range_flag, 0)

    def test_stale_samples_are_not_read(self):
        streams = [[0] * 4 + [-2048] * 4] * 8
        firing = run([[word(32)] * 8] * 2, 8, streams)
        self.assertEqual(firing.sums[:7], [(0, 0)] * 7)
        self.assertEqual(firing.sums[7], (-16384, -16384))

    def test_dc_gain(self):
        values = [1000, -1234, 2047, -2048, 1, -1, 0, 517]
        laws = [[word(48 + 2 * element, weight=1024) for element in range(8)],
                [word(49 + 2 * element, weight=1536) for element in range(8)]]
        streams = [[value] * 24 for value in values]
        firing = run(laws, 24, streams)
        self.assertEqual(firing.sums[6:], [(282, 423)] * 18)

    def test_dc_gain_every_taps(self):
        values = [2047, -2048, 300, -300, 5, 6, -7, 0]
        weights = [1024, 512, 2047, 1, 0, 1000, 333, 1536]
        for taps in range(2, 7):
            laws = [[word(32 + element, weight=weights[element]) for element in range(8)],
                    [word(tau_max(taps) - element, weight=1024) for element in range(8)]]
            streams = [[value] * 600 for value in values]
            firing = beamform(taps, laws, 600, streams)
            products = [(value * weight + 256) >> 9 for value, weight in zip(values, weights)]
            self.assertEqual(firing.sums[-1], ((sum(products) + 1) >> 1, 3), taps)

    def test_full_scale_saturation(self):
        block = [-2048, 2047, 2047, -2048, 2047, -2048, -2048, 2047]
        laws = [[word(40, weight=2047)] * 8] * 2
        firing = run(laws, 12, [block * 2] * 8)
        self.assertEqual(firing.trace[0][0][5].y, 2559)
        self.assertEqual(firing.trace[0][0][9].y, -2560)
        self.assertEqual(firing.totals[5], (81848, 81848))
        self.assertEqual(firing.totals[9], (-81880, -81880))
        self.assertEqual(firing.sums[5], (32767, 32767))
        self.assertEqual(firing.sums[9], (-32768, -32768))
        self.assertEqual(firing.sums[6], (-4092, -4092))

    def test_half_above_full_scale(self):
        laws = [[word(40, weight=2047)] * 7 + [word(40, weight=1997)]] * 2
        streams = [[2030, 2047, 2047, 2030, 0, 0]] * 7 + [[1624, 2047, 2047, 1624, 0, 0]]
        firing = run(laws, 6, streams)
        self.assertEqual([samples[5].a for samples in firing.trace[0]], [8192] * 7 + [8191])
        self.assertEqual(firing.totals[5][0], 65535)
        self.assertEqual(firing.sums[5][0], 32767)

    def test_range_flag(self):
        quiet = word(32)
        for law, expected in [(word(31), 1), (word(8143), 0), (word(8144), 1),
                              (word(8141, pd=0, pk=2**19 - 1), 1)]:
            laws = [[quiet] * 8, [quiet] * 7 + [law]]
            self.assertEqual(run(laws, 3, [[0] * 3] * 8).range_flag, expected)
        laws = [[quiet] * 8, [quiet] * 7 + [word(8141, pd=0, pk=2**19 - 1)]]
        self.assertEqual(run(laws, 2, [[0] * 3] * 8).range_flag, 0)


class DroppedRangeTest(unittest.TestCase):
    """Release 1.2: a dropped element's range events set no FLAGS.RANGE."""

    def out_of_range(self, element, line):
        quiet = word(32)
        laws = [[quiet] * 8, [quiet] * 8]
        laws[line][element] = word(8144)          # clamped at the preset
        return laws

    def test_each_element_dropped_or_kept(self):
        for element in range(8):
            for line in range(2):
                laws = self.out_of_range(element, line)
                streams = [[0] * 3] * 8
                self.assertEqual(beamform(TAPS, laws, 3, streams).range_flag, 1)
                self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=1 << element).range_flag, 0)
                self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=0xFF ^ (1 << element)).range_flag, 1)
                self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=1 << element,
                                          revision=2).range_flag, 1)

    def test_step_at_limit_of_dropped_element(self):
        quiet = word(32)
        laws = [[quiet] * 8, [quiet] * 7 + [word(8141, pd=0, pk=2**19 - 1)]]
        streams = [[0] * 3] * 8
        self.assertEqual(beamform(TAPS, laws, 3, streams).range_flag, 1)
        self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=0x80).range_flag, 0)
        self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=0x7F).range_flag, 1)

    def test_kept_element_while_others_dropped(self):
        quiet = word(32)
        laws = [[quiet] * 8, [quiet] * 8]
        laws[0][2] = word(31)
        laws[1][5] = word(8144)
        streams = [[0] * 3] * 8
        self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=0x24).range_flag, 0)
        self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=0x20).range_flag, 1)
        self.assertEqual(beamform(TAPS, laws, 3, streams, element_mask=0x04).range_flag, 1)

    def test_bad_revision(self):
        with self.assertRaises(ValueError):
            beamform(TAPS, [[word(32)] * 8] * 2, 1, [[0]] * 8, revision=4)


class ElementMaskTest(unittest.TestCase):

    def setUp(self):
        rng = random.Random(5)
        self.laws = [[word(rng.randint(32, 80), pd=rng.randint(-2**19, 2**19 - 1),
                           pk=2**19 - 1 - rng.randint(0, 2**16), weight=rng.randint(1, 2047))
                      for _ in range(8)] for _ in range(2)]
        self.streams = [[rng.randint(-2048, 2047) for _ in range(24)] for _ in range(8)]
        self.plain = run(self.laws, 24, self.streams)

    def masked(self, mask):
        return beamform(TAPS, self.laws, 24, self.streams, element_mask=mask)

    def expected(self, mask):
        return [tuple(add_tree([0 if mask >> element & 1 else self.plain.trace[line][element][n].a
                                for element in range(8)])
                      for line in range(2))
                for n in range(24)]

    def test_zero_mask_keeps_release_1v0(self):
        firing = self.masked(0)
        self.assertEqual(firing.sums, self.plain.sums)
        self.assertEqual(firing.totals, self.plain.totals)
        self.assertEqual(self.plain.sums, self.expected(0))

    def test_each_element_dropped(self):
        for element in range(8):
            firing = self.masked(1 << element)
            self.assertEqual(firing.sums, self.expected(1 << element), element)
            self.assertNotEqual(firing.sums, self.plain.sums, element)
            self.assertEqual(firing.trace, self.plain.trace, element)
            self.assertEqual(firing.range_flag, self.plain.range_flag, element)

    def test_several_dropped(self):
        for mask in (0x03, 0x5A, 0xC3, 0x7F, 0xFE):
            self.assertEqual(self.masked(mask).sums, self.expected(mask), mask)

    def test_all_dropped(self):
        firing = self.masked(0xFF)
        self.assertEqual(firing.sums, [(0, 0)] * 24)
        self.assertEqual(firing.totals, [(0, 0)] * 24)
        self.assertEqual(firing.trace, self.plain.trace)

    def test_dropped_engine_still_sets_range(self):
        # Release 1.1 (revision 2) only: release 1.2 changes this outcome (DroppedRangeTest).
        laws = [[word(32)] * 8, [word(32)] * 7 + [word(8144)]]
        self.assertEqual(beamform(TAPS, laws, 3, [[0] * 3] * 8, element_mask=0x80, revision=2).range_flag, 1)

    def test_mask_before_saturation(self):
        block = [-2048, 2047, 2047, -2048, 2047, -2048, -2048, 2047]
        laws = [[word(40, weight=2047)] * 8] * 2
        firing = beamform(TAPS, laws, 12, [block * 2] * 8, element_mask=0x0F)
        self.assertEqual(firing.totals[5], (40924, 40924))
        self.assertEqual(firing.sums[5], (20462, 20462))
        self.assertEqual(firing.sums[9], (-20470, -20470))

    def test_mask_width(self):
        for bad in (-1, 0x100):
            with self.assertRaises(ValueError):
                self.masked(bad)


class LawMemoryTest(unittest.TestCase):

    def each_size(self):
        for lines in (256, 512):
            with self.subTest(lines=lines):
                yield LawMemories(lines)

    def test_every_word_has_its_own_place(self):
        for memories in self.each_size():
            places = {(memories.memory(element, line), memories.address(element, line))
                      for element in range(8) for line in range(memories.lines)}
            self.assertEqual(len(places), 8 * memories.lines)
            self.assertEqual(len({place[0] for place in places}), memories.memories)
            self.assertTrue(all(0 <= place[1] < 1024 for place in places))

    def test_law_addr_round_trip(self):
        for memories in self.each_size():
            for element in range(8):
                for line in range(memories.lines):
                    self.assertEqual(memories.decode_law_addr(memories.law_addr(element, line)), (element, line))

    def test_low_lines_keep_release_1v2_addresses(self):
        small, large = LawMemories(256), LawMemories(512)
        for element in range(8):
            for line in range(256):
                self.assertEqual(large.law_addr(element, line), small.law_addr(element, line))
                self.assertEqual(large.memory(element, line)[1], "low")
        self.assertEqual(large.decode_law_addr(0x0105), (1, 5))
        self.assertEqual(large.decode_law_addr(0x0905), (1, 261))
        self.assertEqual(small.decode_law_addr(0x0905), (1, 5))

    def test_line_pair_width(self):
        small, large = LawMemories(256), LawMemories(512)
        self.assertEqual(small.line_pair(128), 0)
        self.assertEqual(large.line_pair(128), 128)
        self.assertEqual(large.line_pair(256), 0)

    def test_line_pairs_127_and_128(self):
        large = LawMemories(512)
        self.assertEqual(large.firing_memories(127), [("east", "low"), ("west", "low")])
        self.assertEqual(large.firing_memories(128), [("east", "high"), ("west", "high")])
        for memories in self.each_size():
            for k in range(memories.lines // 2):
                self.assertEqual(len({half for _, half in memories.firing_memories(k)}), 1)

    def test_firing_reads_its_lines(self):
        for memories in self.each_size():
            for line in (0, 255, memories.lines - 2, memories.lines - 1):
                for element in range(8):
                    memories.write(memories.law_addr(element, line), word(32 + line % 64, weight=element + 1 + line))
            for k in (0, 127, memories.lines // 2 - 1):
                laws = memories.firing_laws(k)
                for line in range(2):
                    for element in range(8):
                        self.assertEqual(laws[line][element], memories.read(memories.law_addr(element, 2 * k + line)))
            streams = [[100 * (channel + 1)] * 40 for channel in range(8)]
            top = memories.lines // 2 - 1
            direct = beamform(TAPS, [[memories.read(memories.law_addr(element, 2 * top + line)) for element in range(8)]
                                     for line in range(2)], 8, streams)
            self.assertEqual(beamform(TAPS, memories.firing_laws(top), 8, streams).sums, direct.sums)

    def test_mbist_results_and_cycles(self):
        small, large = LawMemories(256), LawMemories(512)
        self.assertEqual([small.result_bit(*place) for place in (("west", "low"), ("east", "low"))], [8, 9])
        self.assertEqual([large.result_bit(side, half) for half in ("low", "high") for side in ("west", "east")],
                         [8, 9, 10, 11])
        with self.assertRaises(ValueError):
            small.result_bit("west", "high")
        self.assertEqual(small.mbist_cycles(), 10250)
        self.assertEqual(large.mbist_cycles(), 20490)

    def test_bad_sizes(self):
        with self.assertRaises(ValueError):
            LawMemories(1024)
        with self.assertRaises(ValueError):
            LawMemories(256).memory(0, 256)


class CaseFileTest(unittest.TestCase):

    def read(self, path):
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], make_cases.HEADER)
        return [int(line, 16) for line in lines[1:]]

    def test_short_case_files(self):
        case, firing = make_cases.short(TAPS)
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            make_cases.write_case(folder, case, firing, TAPS)
            params = self.read(folder / "params.hex")
            laws = self.read(folder / "laws.hex")
            adc = self.read(folder / "adc.hex")
            sums = self.read(folder / "sums.hex")

        self.assertEqual(params, [16, 0x55, TAPS, 16, firing.range_flag, 1])
        self.assertEqual(laws, case.laws[0] + case.laws[1])
        streams = [[] for _ in range(8)]
        for row in adc:
            for channel in range(8):
                value = (row >> (12 * channel)) & 0xFFF
                streams[channel].append(value - (value >> 11 << 12))
        self.assertEqual(streams, case.streams)

        expected = beamform(TAPS, [laws[:8], laws[8:]], params[0], streams)
        self.assertEqual(sums, [(line0 & 0xFFFF) << 16 | (line1 & 0xFFFF)
                                for line0, line1 in expected.sums])

    def test_mask_case_files(self):
        case, firing = make_cases.masks(TAPS)
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            make_cases.write_case(folder, case, firing, TAPS)
            masks = self.read(folder / "masks.hex")
            masked = self.read(folder / "masked_sums.hex")
            sums = self.read(folder / "sums.hex")

        self.assertEqual(masks, list(make_cases.MASKS))
        self.assertEqual(len(masked), len(masks) * case.fire_len)
        for index, mask in enumerate(masks):
            expected = beamform(TAPS, case.laws, case.fire_len, case.streams, element_mask=mask)
            rows = masked[index * case.fire_len:(index + 1) * case.fire_len]
            self.assertEqual(rows, [(line0 & 0xFFFF) << 16 | (line1 & 0xFFFF)
                                    for line0, line1 in expected.sums], mask)
            self.assertNotEqual(rows, sums, mask)
        all_dropped = masks.index(0xFF)
        self.assertEqual(masked[all_dropped * case.fire_len:(all_dropped + 1) * case.fire_len],
                         [0] * case.fire_len)

if __name__ == "__main__":
    unittest.main()
