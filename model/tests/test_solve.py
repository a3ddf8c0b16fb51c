"""Tests of the fixed-point helpers and the solve operation list against double precision."""

import math
import random
import unittest
from fractions import Fraction

from model import fixed, frame, oplist, plane_sweep, reference, solve, warp

TEXEL_LIMIT = 1 / 16


def random_pose(rng):
    axis = [rng.gauss(0, 1) for _ in range(3)]
    rotation = reference.rotation_matrix(axis, math.radians(rng.uniform(0, 3)))
    direction = [rng.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(v * v for v in direction))
    size = rng.uniform(0, 0.01)
    return reference.pose_words(rotation, [v / norm * size for v in direction])


def random_intrinsics(rng):
    f = rng.uniform(1400, 1600)
    return [round(f * 256), round(f * 256 * rng.uniform(0.98, 1.02)),
            round(rng.uniform(900, 1150) * 256), round(rng.uniform(900, 1150) * 256)]


def random_tile(rng):
    """A plane of inverse depth 0.25 to 4 per metre with holes, as 8 x 8 samples."""
    rho = math.exp(rng.uniform(math.log(0.25), math.log(4)))
    slope = (rng.uniform(-1, 1) * rho * 0.01, rng.uniform(-1, 1) * rho * 0.01)
    holes = rng.choice([0.0, 0.0, 0.1, 0.3, 0.6, 0.9])
    samples = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            if rng.random() >= holes:
                value = rho + slope[0] * (c - 3.5) + slope[1] * (r - 3.5)
                samples[r][c] = max(1, min(65535, round(value * 4096)))
    return samples


def special_tiles():
    """Empty, one-row, one-column, one-point and diagonal tiles, at 1 m."""
    keep = [lambda c, r: False, lambda c, r: r == 2, lambda c, r: c == 6,
            lambda c, r: c == 4 and r == 1, lambda c, r: c == r, lambda c, r: c + r == 7]
    return [[[4096 + 40 * c - 25 * r if rule(c, r) else 0 for c in range(8)] for r in range(8)]
            for rule in keep]


def mapping_error(samples, tx, ty, pose, intrinsics):
    record = frame.moments(samples)
    h = solve.solve_tile(record, tx, ty, solve.row_values(pose, intrinsics))
    exact = reference.homography(record, tx, ty, pose, intrinsics)
    worst = 0.0
    for r in range(8):
        for c in range(8):
            xs, ys = warp.map_pixel(h, c, r)
            x, y = reference.map_pixel(exact, c, r)
            worst = max(worst, abs(xs / 32 - x), abs(ys / 32 - y))
    return worst, record[0]


class Arithmetic(unittest.TestCase):
    def test_rne_ties_to_even(self):
        self.assertEqual([fixed.rne(x, 1) for x in (-3, -1, 1, 3, 5)], [-2, 0, 0, 2, 2])
        self.assertEqual(fixed.rne(7, 0), 7)
        self.assertEqual(fixed.sat(1 << 30), (1 << 23) - 1)
        self.assertEqual(fixed.sat(-(1 << 30)), -(1 << 23))

    def test_seed_tables_are_exact(self):
        for i in (0, 1, 64, 127):
            self.assertEqual(fixed.RECIP_SEED[i], round(Fraction(2 ** 31, 257 + 2 * i)))
            wanted = round(Fraction(2 ** 53) / (3 * 2 ** 28 + Fraction(2 * i + 1, 2) * 2 ** 22))
            self.assertEqual(fixed.WARP_SEED[i], wanted)
        self.assertEqual(len(fixed.RECIP_SEED), 128)
        self.assertTrue(all(0 < v < 1 << 24 for v in fixed.RECIP_SEED + fixed.WARP_SEED))

    def test_reciprocal(self):
        self.assertEqual(fixed.recip(0), (0, 0, 1))
        rng = random.Random(1)
        for _ in range(2000):
            x = rng.randrange(1, 1 << 23) * rng.choice((1, -1))
            y, z, flag = fixed.recip(x)
            self.assertEqual(flag, 0)
            self.assertLess(abs(y * 2.0 ** (z - 46) * x - 1), 2 ** -15)

    def test_per_pixel_reciprocal(self):
        for w in range(3 << 28, 5 << 28, 999_983):
            self.assertLess(abs(fixed.warp_recip(w) * w / 2 ** 53 - 1), 2 ** -16)


class Accuracy(unittest.TestCase):
    def test_random_tiles_within_a_sixteenth_of_a_texel(self):
        rng = random.Random(7)
        worst, counted = 0.0, 0
        for _ in range(3000):
            pose, intrinsics = random_pose(rng), random_intrinsics(rng)
            samples = random_tile(rng)
            if sum(v > 0 for row in samples for v in row) < 8:
                continue
            error, _ = mapping_error(samples, rng.randrange(256), rng.randrange(256), pose,
                                     intrinsics)
            worst = max(worst, error)
            counted += 1
        self.assertGreater(counted, 2000)
        self.assertLess(worst, TEXEL_LIMIT)

    def test_empty_and_singular_tiles(self):
        rng = random.Random(3)
        for samples in special_tiles():
            for _ in range(20):
                error, _ = mapping_error(samples, rng.randrange(256), rng.randrange(256),
                                         random_pose(rng), random_intrinsics(rng))
                self.assertLess(error, TEXEL_LIMIT)

    def test_check_sees_a_wrong_operation(self):
        op = solve.TILE.by_name["m0"]
        saved = op.shift
        op.shift = saved - 1
        try:
            rng = random.Random(7)
            worst = max(mapping_error(random_tile(rng), rng.randrange(256), rng.randrange(256),
                                      random_pose(rng), random_intrinsics(rng))[0]
                        for _ in range(40))
        finally:
            op.shift = saved
        self.assertGreater(worst, TEXEL_LIMIT)


class Scales(unittest.TestCase):
    def test_no_saturation_or_clamped_shift_on_realistic_tiles(self):
        rng = random.Random(11)
        stats = {}
        tiles = 0
        while tiles < 500:
            row = solve.row_values(random_pose(rng), random_intrinsics(rng), stats)
            samples = random_tile(rng)
            record = frame.moments(samples)
            if record[0] < 8:
                continue
            solve.solve_tile(record, rng.randrange(256), rng.randrange(256), row, stats)
            tiles += 1
        self.assertEqual([name for name, r in stats.items() if r["saturate"]], [])
        self.assertEqual([name for name, r in stats.items() if r["clamp"]], [])


class SlopeLimit(unittest.TestCase):
    def test_limit_is_a_half_open_range(self):
        cases = [(49151, 0), (49152, 1), (-49152, 0), (-49153, 1), (0, 0), (1 << 30, 1)]
        for quotient, marked in cases:
            self.assertEqual(oplist.over_limit(quotient, 1, 0), marked, quotient)
        # the quotient is taken before rounding, as the pipe's quotient register holds it
        self.assertEqual(oplist.over_limit(2 * 49152 - 1, 1, 1), 0)
        self.assertEqual(oplist.over_limit(-2 * 49152 - 1, 1, 1), 1)

    def test_saturated_numerator_marks_the_tile(self):
        # half filled and flat at 50,000: qb.0 saturates, the slope quotient stays inside
        samples = plane_sweep.plane_samples(50000 / 4096, (0, 0), lambda c, r: c <= 3)
        record = frame.moments(samples)
        rng = random.Random(4)
        row = solve.row_values(random_pose(rng), random_intrinsics(rng))
        _, marked, plane, _ = plane_sweep.evaluate(record, 100, 100, row, True)
        _, _, plane_before, _ = plane_sweep.evaluate(record, 100, 100, row, False)
        self.assertEqual(marked, 1)
        self.assertIn("qb.0", plane_before)
        self.assertEqual(plane, set())

    def test_envelope_tiles_are_unmarked_and_unchanged(self):
        counts = plane_sweep.sweep("envelope", 1500, seed=21)
        self.assertEqual(counts["marked"], 0)
        self.assertEqual(counts["changed unmarked"], 0)
        self.assertEqual(counts["any saturated after"], 0)

    def test_families_leave_no_saturated_plane(self):
        for name in ("near line", "half filled", "steep and far"):
            counts = plane_sweep.sweep(name, 300, seed=22)
            self.assertGreater(counts["plane saturated before"], 0, name)
            self.assertGreater(counts["marked"], 0, name)
            self.assertEqual(counts["plane saturated after"], 0, name)
            self.assertEqual(counts["any saturated after"], 0, name)
            self.assertEqual(counts["changed unmarked"], 0, name)
            self.assertLess(counts["worst marked error"], TEXEL_LIMIT, name)

    def test_sweep_sees_a_limit_that_is_too_high(self):
        saved = oplist.SLOPE_LIMIT
        oplist.SLOPE_LIMIT = 1 << 22
        try:
            counts = plane_sweep.sweep("steep and far", 100, seed=22)
        finally:
            oplist.SLOPE_LIMIT = saved
        self.assertGreater(counts["plane saturated after"], 0)


if __name__ == "__main__":
    unittest.main()
