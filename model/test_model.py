import random
import unittest

import numpy as np

import gen_vectors
import mbf_model as model


def reference_tile(samples, words, weights, history_depth):
    # plain bit-pattern arithmetic, one read at a time
    state = []
    for word in words:
        step = word >> 24 & 0xFFFFFF
        second_step = word >> 48 & 0xFFFF
        state.append([word & 0xFFFFFF, step, second_step | (0xFF0000 if second_step & 0x8000 else 0)])

    sums, ranges = [], []
    for depth in range(len(samples)):
        totals, outside = [0, 0], [0, 0]
        for lane, (delay, step, second_step) in enumerate(state):
            element, sub_beam = divmod(lane, 2)
            integer, fraction = delay >> 20 & 0xF, delay >> 17 & 0x7
            if delay >> 24:
                integer, fraction = 0, 0
                outside[sub_beam] += 1
            elif integer > history_depth - 2:
                integer = history_depth - 2
                outside[sub_beam] += 1
            pair = [samples[depth - age][element] if depth >= age else 0 for age in (integer, integer + 1)]
            totals[sub_beam] += pair[0] + (((pair[1] - pair[0]) * fraction) >> 3)
            state[lane][0] = (delay + step + (0x1000000 if step & 0x800000 else 0)) & 0x1FFFFFF
            state[lane][1] = (step + second_step) & 0xFFFFFF
        sums.append([(total * weight + 512) >> 10 for total, weight in zip(totals, weights)])
        ranges.append(outside)
    return sums, ranges


class Datapath(unittest.TestCase):
    def test_interpolation(self):
        self.assertEqual(model.interpolate(100, -37, 5), 14)
        self.assertEqual(model.interpolate(10, 17, 3), 12)
        self.assertEqual(model.interpolate(-512, 511, 7), 383)
        self.assertEqual(model.interpolate(-3, -4, 1), -4)

    def test_rounding(self):
        self.assertEqual(model.apodize(1000, 200), 195)
        self.assertEqual(model.apodize(12, 128), 2)
        self.assertEqual(model.apodize(-12, 128), -1)
        self.assertEqual(model.apodize(8176, 255), 2036)
        self.assertEqual(model.apodize(-8192, 255), -2040)

    def test_range_rule(self):
        cases = [
            (0x250000, 8, (2, 2, False)),
            (0x6FFFFF, 8, (6, 7, False)),
            (0x7E0000, 8, (6, 7, True)),
            (0xF20000, 8, (6, 1, True)),
            (-1, 8, (0, 0, True)),
            (0x7E0000, 12, (7, 7, False)),
            (0xB20000, 12, (10, 1, True)),
        ]
        for delay, depth, expected in cases:
            age, fraction, outside = model.read_point(delay, depth)
            self.assertEqual((int(age), int(fraction), bool(outside)), expected, hex(delay))

    def test_delay_wrap(self):
        below = model.delay_trajectory(0x040000, 0xF80000, 0, periods=3)
        self.assertEqual(below.tolist(), [0x40000, -0x40000, -0xC0000])
        self.assertEqual(int(model.read_point(below[1])[0]), 0)

        past = model.delay_trajectory(0xFF0000, 0x020000, 0, periods=2)
        self.assertEqual(int(past[1]), 0x1010000 - 0x2000000)
        self.assertTrue(bool(model.read_point(past[1])[2]))

        steps = model.delay_trajectory(0, 0x7FFFFF, 1, periods=3)
        self.assertEqual(steps.tolist(), [0, 0x7FFFFF, -1])

    def test_tile_against_reference(self):
        rng = random.Random(7)
        for history_depth in (6, 8, 12):
            samples = [[rng.randint(-512, 511) for _ in range(model.ELEMENTS)] for _ in range(40)]
            words = [rng.getrandbits(64) for _ in range(32)]
            for lane in range(2, 24):
                delay = rng.randrange(7 << 20)
                step = rng.randint(-40000, 40000) & 0xFFFFFF
                words[lane] = delay | step << 24 | (rng.randint(-200, 200) & 0xFFFF) << 48
            words[0] = 0x040000 | 0xFF0000 << 24
            words[1] = 0xFE0000 | 0x020000 << 24
            weights = (rng.randint(0, 255), 255)
            sums, ranges = model.tile_emission(samples, np.array(words, dtype=np.uint64).reshape(16, 2),
                                               weights, history_depth)
            expected_sums, expected_ranges = reference_tile(samples, words, weights, history_depth)
            self.assertEqual(sums.tolist(), expected_sums)
            self.assertEqual(ranges.tolist(), expected_ranges)

    def test_zero_fill(self):
        samples = np.full((3, model.ELEMENTS), 100)
        words = np.full((16, 2), 0x200000, dtype=np.uint64)
        sums, _ = model.tile_emission(samples, words, (128, 128))
        self.assertEqual(sums[:, 0].tolist(), [0, 0, 200])


class Setup(unittest.TestCase):
    def test_offset(self):
        self.assertEqual(model.patch_offset(0, 0, 48, 64, 0), 5)
        self.assertEqual(model.patch_offset(0, 0, 48, 63, 0), 4)
        self.assertEqual(model.patch_offset(0, 0, 0xFFD0, 0xFFC0, 0), 5)
        self.assertEqual(model.patch_offset(16, 0, 0, 0, 4800), 300)
        self.assertEqual(model.patch_offset(16 * 2047, 0, 0, 0, 0), 2047)
        self.assertEqual(model.patch_offset(0x7FFF, 0, 0x8000, 0, 0), 2047)

    def test_sample_pattern(self):
        samples = gen_vectors.bench_samples(0)
        self.assertEqual(int(samples[0, 0, 0]), 0)
        self.assertEqual(int(samples[1, 0, 0]), -508)
        self.assertEqual(int(gen_vectors.bench_samples(1)[5, 2, 3]), -287)


class Compounding(unittest.TestCase):
    def test_output_word(self):
        self.assertEqual(model.output_word(-1, 2047, 1, 3), 0x3FFFFFFF)
        self.assertEqual(model.output_word(5, 150, 0, 1), 0x10960005)

    def test_address_wrap(self):
        depth = np.arange(model.PERIODS)
        first = np.zeros((model.PERIODS, model.PATCHES, model.SUB_BEAMS), dtype=np.int64)
        first[:] = (depth % 1000)[:, None, None]
        last = -(first % 500) - 1
        compounder = model.Compounder()
        self.assertEqual(compounder.emission(first, [100, 0, 0, 0], True, False), [])
        words = compounder.emission(last, [300, 0, 0, 0], False, True)

        self.assertEqual(len(words), 8 * model.PERIODS)
        self.assertEqual(words[8 * 1898], model.output_word(50, 150, 0, 0))
        self.assertEqual(words[8 * 100 + 1], model.output_word(300 - 101, 400, 1, 0))
        self.assertEqual(words[8 * 1747], model.output_word(947 - 248, 2047, 0, 0))
        self.assertEqual(words[8 * 1798], model.output_word(0, 50, 0, 0))
        self.assertFalse(compounder.banks.any())

    def test_zero_select(self):
        sums = np.ones((model.PERIODS, model.PATCHES, model.SUB_BEAMS), dtype=np.int64)
        compounder = model.Compounder()
        compounder.banks[:] = 1234
        words = compounder.emission(sums, [0, 0, 0, 0], True, True)
        self.assertTrue(all(word & 0xFFFF == 1 for word in words))

        compounder.banks[:] = 1234
        words = compounder.emission(sums, [0, 0, 0, 0], False, True)
        self.assertTrue(all(word & 0xFFFF == 1235 for word in words))


class Frames(unittest.TestCase):
    def setUp(self):
        self.block = model.Beamformer()
        self.samples = np.zeros((model.PERIODS, model.PATCHES, model.ELEMENTS), dtype=np.int64)

    def test_trigger_rules(self):
        block = self.block
        self.assertFalse(block.trigger(0))
        self.assertEqual(block.trig_ignored, 0)

        block.write(model.CTRL, 0x21)
        self.assertFalse(block.trigger(1))
        self.assertEqual(block.trig_ignored, 1)
        self.assertTrue(block.trigger(0))
        self.assertFalse(block.trigger(1))
        self.assertEqual(block.emission(self.samples), [])
        self.assertFalse(block.trigger(1))

        block.write(model.STATUS, 2)
        self.assertEqual(block.trig_ignored, 0)
        block.write(model.CTRL, 0x11)
        self.assertTrue(block.trigger(0))
        block.emission(self.samples)
        block.write(model.CTRL, 0x21)
        self.assertTrue(block.trigger(1))
        self.assertEqual(len(block.emission(self.samples)), 8 * model.PERIODS)
        self.assertFalse(block.trigger(2))
        self.assertFalse(block.trigger(0, busy=True))
        self.assertTrue(block.trigger(0))
        self.assertEqual(block.emission(self.samples), [])

    def test_core_reset_breaks_frame(self):
        block = self.block
        block.write(model.CTRL, 0x21)
        self.assertTrue(block.trigger(0))
        block.emission(self.samples)
        block.core_reset()
        self.assertFalse(block.trigger(1))
        self.assertTrue(block.trigger(0))

    def test_register_map(self):
        block = self.block
        self.assertEqual(block.write(0x000C, 1), model.SLVERR)
        self.assertEqual(block.read(0xA000), (0, model.SLVERR))
        self.assertEqual(block.read(model.CTRL), (0x70, model.OKAY))
        block.write(model.COEF + 8 * 1023 + 4, 0x12345678)
        block.write(model.COEF + 8 * 1023 + 4, 0xABCDEF00, strobe=0x2)
        self.assertEqual(block.coefficients[1023], 0x1234EF78 << 32)
        self.assertEqual(block.read(model.COEF + 8 * 1023 + 4), (0x1234EF78, model.OKAY))

        # unaligned addresses are unmapped
        self.assertEqual(block.write(model.CTRL + 2, 0), model.SLVERR)
        self.assertEqual(block.read(model.CTRL + 1), (0, model.SLVERR))
        self.assertEqual(block.read(model.CTRL), (0x70, model.OKAY))


class Vectors(unittest.TestCase):
    def test_files_match_generator(self):
        writes, words, _ = gen_vectors.build()
        regs, expected = gen_vectors.render(writes, words)
        self.assertEqual((gen_vectors.VECTORS / "regs.hex").read_text(), regs)
        self.assertEqual((gen_vectors.VECTORS / "expected.hex").read_text(), expected)


if __name__ == "__main__":
    unittest.main()
