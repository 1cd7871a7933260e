# Reference model self-tests

import os
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cache_model
import tvf_model as tvf
from scenes import NO_WARP, Random, Texture, thermal_image, visible_image

IDENTITY = (tvf.H_ONE_Q20, 0, 0, 0, tvf.H_ONE_Q20, 0, 0, 0, tvf.H_ONE_Q28)


def report(text):
    print(f"  check: {text}")


def random_image(width, height, seed):
    random = Random(seed)
    return [[random.below(256) for _ in range(width)] for _ in range(height)]


def fused_set(width, height, **fields):
    return tvf.FrameSet(fuse=1, width=width, height=height, **fields)


class Reciprocal(unittest.TestCase):
    def test_seed_table(self):
        report("seed r0(0) = 65028, r0(63) = 32897")
        self.assertEqual(tvf.reciprocal_seed(0), 65028)
        self.assertEqual(tvf.reciprocal_seed(63), 32897)

    def test_hand_values(self):
        report("recip(1.0) = 65535, recip(0.5) = 131070, recip(2 - 2^-28) = 32767")
        self.assertEqual(tvf.reciprocal(0x10000000), (65535, False))
        self.assertEqual(tvf.reciprocal(0x08000000), (131070, False))
        self.assertEqual(tvf.reciprocal(0x1FFFFFFF), (32767, False))

    def test_range_clamp(self):
        report("D outside [0x08000000, 0x1FFFFFFF] is clamped and flagged")
        self.assertEqual(tvf.reciprocal(0x07FFFFFF), (131070, True))
        self.assertEqual(tvf.reciprocal(-1), (131070, True))
        self.assertEqual(tvf.reciprocal(-0x80000000), (131070, True))
        self.assertEqual(tvf.reciprocal(0x20000000), (32767, True))
        self.assertEqual(tvf.reciprocal(0x7FFFFFFF), (32767, True))

    def test_error_against_division(self):
        report("over every mantissa, 0 <= 2^31/m - r < 3 and |recip * D / 2^44 - 1| < 3 * 2^-16")
        worst_mantissa = Fraction(0)
        worst_relative = Fraction(0)
        for exponent, shift in ((0, 13), (1, 12)):
            for mantissa in range(1 << 15, 1 << 16):
                estimate = tvf.reciprocal_mantissa(mantissa)
                error = Fraction(1 << 31, mantissa) - estimate
                self.assertGreaterEqual(error, 0)
                worst_mantissa = max(worst_mantissa, error)
                first = mantissa << shift
                last = ((mantissa + 1) << shift) - 1
                if first < tvf.RECIP_LOW or last > tvf.RECIP_HIGH:
                    continue
                recip, _ = tvf.reciprocal(first)
                self.assertEqual(tvf.reciprocal(last)[0], recip)
                for denominator in (first, last):
                    worst_relative = max(worst_relative, abs(Fraction(recip * denominator, 1 << 44) - 1))
        print(f"    worst 2^31/m - r = {float(worst_mantissa):.4f} LSB, "
              f"worst relative error = {float(worst_relative) * 65536:.4f} * 2^-16")
        self.assertLess(worst_mantissa, 3)
        self.assertLess(worst_relative, Fraction(3, 1 << 16))


class Warp(unittest.TestCase):
    def test_identity_coefficients(self):
        report("reset coefficients map every pixel to itself, although recip(1.0) is 65535")
        frame_set = fused_set(1280, 1024, band_lo=-8, band_hi=7)
        for x, y in ((0, 0), (1, 1), (100, 37), (1279, 1023)):
            address = tvf.warp_pixel(frame_set, x, y, 0, 0)
            self.assertEqual((address.x0, address.fx), (x, 0))
            self.assertEqual((address.y0, address.fy), (y, 0))
            self.assertFalse(address.clamped)

    def test_identity_reproduces_visible(self):
        report("the reset homography gives warped luma equal to the visible frame")
        width, height = 48, 24
        visible = random_image(width, height, 5)
        thermal = random_image(width, height, 6)
        model = tvf.TvfModel()
        result = model.run_frame(thermal, visible, fused_set(width, height, h=IDENTITY))
        self.assertEqual(result.warped, visible)
        self.assertEqual(result.status, 0)

    def test_wrap_around(self):
        report("running sums wrap at 32 bits: H2 = 0x7FFF0000 plus 1.0 is negative")
        h = (tvf.H_ONE_Q20, 0, 0x7FFF0000, 0, tvf.H_ONE_Q20, 0, 0, 0, tvf.H_ONE_Q28)
        numerator_u, _, _ = tvf.warp_sums(h, 1, 0)
        self.assertEqual(numerator_u, 0x800F0000 - (1 << 32))
        address = tvf.warp_pixel(fused_set(48, 24, h=h), 1, 0, 0, 0)
        self.assertEqual((address.x0, address.fx, address.clamped), (0, 0, True))

    def test_band_clamp(self):
        report("v is clamped to rows [t + BAND_LO, t + BAND_HI + 1] and y1 to the upper band row")
        h = (tvf.H_ONE_Q20, 0, 0x5000, 0, tvf.H_ONE_Q20, (20 << 20) + 0x5000, 0, 0, tvf.H_ONE_Q28)
        frame_set = fused_set(48, 64, band_lo=-8, band_hi=7, h=h)
        address = tvf.warp_pixel(frame_set, 3, 10, 0, 0)
        self.assertEqual((address.y0, address.y1, address.fy, address.clamped), (18, 18, 0, True))
        address = tvf.warp_pixel(frame_set, 3, 10, 0, -14)
        self.assertEqual((address.y0, address.y1, address.fy, address.clamped), (16, 17, 0, False))
        address = tvf.warp_pixel(frame_set, 47, 10, 2, -30)
        self.assertEqual((address.x0, address.x1, address.y0, address.clamped), (47, 47, 2, True))

    def test_bilinear(self):
        report("bilinear hand values with rounding")
        self.assertEqual(tvf.bilinear(0, 255, 0, 255, 8, 0), 128)
        self.assertEqual(tvf.bilinear(10, 20, 30, 40, 0, 0), 10)
        self.assertEqual(tvf.bilinear(10, 20, 30, 40, 8, 8), 25)
        self.assertEqual(tvf.bilinear(0, 0, 0, 1, 15, 15), 1)


class BackEnd(unittest.TestCase):
    def test_band_pass_of_flat_image(self):
        report("band-pass of a flat frame is zero, so fused equals thermal")
        flat = [[77] * 16 for _ in range(8)]
        self.assertTrue(all(value == 0 for row in tvf.band_pass(flat) for value in row))
        thermal = random_image(16, 8, 3)
        self.assertEqual(tvf.fuse_image(thermal, flat, 255), thermal)

    def test_band_pass_impulse(self):
        report("band-pass of an impulse of 255 is 4590 at its centre, detail = (GAIN * bp) >>> 8")
        image = [[0] * 16 for _ in range(8)]
        image[4][8] = 255
        result = tvf.band_pass(image)
        self.assertEqual(result[4][8], 4590)
        self.assertEqual(result[4][7], -510)
        self.assertEqual(result[3][8], -510)
        fused = tvf.fuse_image([[100] * 16 for _ in range(8)], image, 16)
        self.assertEqual(fused[4][8], 255)
        self.assertEqual(fused[4][7], 100 + ((16 * -510) >> 8))

    def test_sobel_step_edge(self):
        report("Sobel of a vertical step of 100 gives 15 beside the step, of 20 gives 5, 0 elsewhere")
        for step, level in ((100, 15), (20, 5)):
            image = [[0] * 4 + [step] * 4 for _ in range(4)]
            for row in tvf.edge_map(image):
                self.assertEqual(row, [0, 0, 0, level, level, 0, 0, 0])
        image = [[0] * 8, [0] * 8, [20] * 8, [20] * 8]
        edges = tvf.edge_map(image)
        self.assertEqual([row[0] for row in edges], [0, 5, 5, 0])
        self.assertEqual(tvf.sobel(image, 0, 1), (0, 80))


class Search(unittest.TestCase):
    def test_candidates_by_parity(self):
        half = tvf.SEARCH_WIDTH // 2
        report(f"even frames try dy 0 and +1, odd frames -1 and 0, {tvf.SEARCH_WIDTH} shifts each, in pick order")
        even = tvf.candidates(0)
        odd = tvf.candidates(7)
        self.assertEqual(len(even), 2 * tvf.SEARCH_WIDTH)
        self.assertEqual(even[0], (0, -half))
        self.assertEqual(even[-1], (1, half - 1))
        self.assertEqual(odd[0], (-1, -half))
        self.assertEqual(odd[-1], (0, half - 1))

    def test_pick_rules(self):
        report("pick needs best > S0 + MARGIN without wrap, and takes the first of equal scores")
        scores = {key: 0 for key in tvf.candidates(0)}
        scores[(0, 0)] = 100
        scores[(0, 3)] = 150
        scores[(1, -2)] = 150
        self.assertEqual(tvf.pick(scores, 0, 49), (150, (0, 3)))
        self.assertEqual(tvf.pick(scores, 0, 50), (150, None))
        self.assertEqual(tvf.pick(scores, 0, 0x1FFFFFFF), (150, None))

    def test_planted_shift(self):
        report("a visible frame shifted by (3, 1) is found in an even frame, (-4, -1) in an odd one")
        texture = Texture(31)
        width, height = 48, 24
        thermal = thermal_image(texture, width, height)
        for number, shift, chosen in ((0, (3, 1), (1, 3)), (1, (-4, -1), (-1, -4))):
            visible = visible_image(texture, width, height, NO_WARP, shift)
            model = tvf.TvfModel()
            model.frame_number = number
            result = model.run_frame(thermal, visible, fused_set(width, height, margin=256, h=IDENTITY))
            print(f"    frame {number}: S0 {result.scores[(0, 0)]}, best {result.best_score} at {result.chosen}")
            self.assertEqual(result.chosen, chosen)
            self.assertEqual((result.parallax_x, result.parallax_y), shift)

    def test_parallax_limits(self):
        report("the parallax update is clamped to X_MIN..X_MAX and Y_MIN..Y_MAX")
        texture = Texture(32)
        thermal = thermal_image(texture, 48, 24)
        visible = visible_image(texture, 48, 24, NO_WARP, (5, 1))
        model = tvf.TvfModel()
        frame_set = fused_set(48, 24, margin=256, h=IDENTITY, xmin=-1, xmax=2, ymin=0, ymax=0)
        result = model.run_frame(thermal, visible, frame_set)
        self.assertEqual((result.parallax_x, result.parallax_y), (2, 0))


class Sequence(unittest.TestCase):
    def test_legalise(self):
        report("COMMIT legalises width, height and BAND_HI")
        registers = tvf.RegisterFile()
        registers.write(tvf.REG_FRAME_SIZE, (2047 << 16) | (255 << 3))
        registers.write(tvf.REG_BAND, (100 << 8) | (-8 & 0xFF))
        frame_set = registers.committed()
        self.assertEqual((frame_set.width, frame_set.height, frame_set.band_hi), (1280, 1024, 13))
        registers.write(tvf.REG_FRAME_SIZE, (1 << 16) | (1 << 3))
        registers.write(tvf.REG_BAND, ((-20 & 0xFF) << 8) | (-8 & 0xFF))
        frame_set = registers.committed()
        self.assertEqual((frame_set.width, frame_set.height, frame_set.band_hi), (16, 4, -8))
        self.assertEqual(tvf.RegisterFile().committed().h, tvf.IDENTITY)

    def test_fresh_set_loads_once(self):
        report("PARALLAX_INIT is loaded only by the first frame that takes a committed set")
        texture = Texture(33)
        thermal = thermal_image(texture, 32, 16)
        visible = visible_image(texture, 32, 16)
        session = tvf.Session()
        session.write(tvf.REG_CTRL, 3)
        session.write(tvf.REG_FRAME_SIZE, (16 << 16) | (4 << 3))
        session.write(tvf.REG_SEARCH_MARGIN, 0x1FFFFFFF)
        session.write(tvf.REG_PARALLAX_INIT, ((-2 & 0xFF) << 8) | 4)
        session.write(tvf.REG_COMMIT, 1)
        first = session.run_frame(thermal, visible)
        session.model.parallax_x = 0
        second = session.run_frame(thermal, visible)
        self.assertEqual(first.warp_parallax, (4, -2))
        self.assertEqual(second.warp_parallax, (0, -2))
        self.assertEqual((first.frame_count, second.frame_count), (1, 2))

    def test_fuse_off_frames(self):
        report("FUSE = 0 passes thermal, counts the frame, reads BEST_SCORE 0 and keeps the parallax")
        session = tvf.Session()
        session.write(tvf.REG_FRAME_SIZE, (16 << 16) | (4 << 3))
        session.write(tvf.REG_COMMIT, 1)
        thermal = random_image(32, 16, 9)
        result = session.run_frame(thermal)
        self.assertEqual(result.fused, thermal)
        self.assertEqual(result.readback(), 1)
        self.assertEqual(result.status, 0)

    def test_readback_layout(self):
        report("readback line packs parallax y, parallax x, best score and frame count")
        result = tvf.FrameResult(0, tvf.DEFAULT_SET, [], -3, 2, 0x1ABCDEF, 5, 0)
        self.assertEqual(result.readback(), 0x02FD01ABCDEF0005)


class TileCache(unittest.TestCase):
    def test_address_map(self):
        report("macro = slot[0]*4 + word[1:0], address = (slot >> 1)*40 + (word >> 2)")
        self.assertEqual(cache_model.macro_index(5, 159), 7)
        self.assertEqual(cache_model.macro_address(5, 159), 119)
        self.assertEqual(cache_model.macro_address(23, 159), 479)
        self.assertEqual(cache_model.macro_index(22, 0), 0)

    def test_latency(self):
        report("a read in cycle n gives the interpolator input in cycle n + 4")
        model = cache_model.TileCacheModel()
        model.write(3, 2, 0x0706050403020100)
        model.write(3, 3, 0x0F0E0D0C0B0A0908)
        model.write(4, 2, 0x1716151413121110)
        model.write(4, 3, 0x1F1E1D1C1B1A1918)
        outputs = [model.clock(cache_model.Read(1, 23, 24, 3, 4, 5, 9))]
        outputs += [model.clock(cache_model.Read()) for _ in range(5)]
        self.assertEqual([output.valid for output in outputs], [0, 0, 0, 0, 1, 0])
        self.assertEqual(outputs[4], cache_model.Pixels(1, 0x07, 0x08, 0x17, 0x18, 5, 9))

    def test_stimulus_trace(self):
        report("the unit stimulus replays against a plain frame-store reading")
        phases = cache_model.build_stimulus()
        traces = cache_model.expected_trace(phases)
        rows = {}

        def pick(slot, x):
            return (rows[slot][x >> 3] >> (8 * (x & 7))) & 0xFF
        for phase, trace in zip(phases, traces):
            for index, read in enumerate(phase.reads):
                got = trace[index + 4]
                self.assertEqual(got.valid, read.valid)
                if read.valid:
                    self.assertEqual((got.a, got.b, got.c, got.d), (
                        pick(read.slot0, read.x0), pick(read.slot0, read.x1),
                        pick(read.slot1, read.x0), pick(read.slot1, read.x1)))
            for slot, index, _, word in phase.writes:
                rows.setdefault(slot, {})[index] = word
        print(f"    {sum(len(phase.reads) for phase in phases)} read cycles in {len(phases)} phases")


if __name__ == "__main__":
    unittest.main(verbosity=2)
