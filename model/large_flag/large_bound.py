"""Bound on the slope quotients of tiles whose numerators do not saturate.

Run as PYTHONPATH=. python3 model/large_flag/large_bound.py [--quick] [--depth-bits B].
"""

import math
import sys
from fractions import Fraction

from model import fixed, oplist, solve

LIMIT = oplist.SLOPE_LIMIT
DEPTH_MAX = 65535
WORD_MAX = (1 << 23) - 1


def recip_error(quick=False):
    """Largest relative error of the solve reciprocal over normalized inputs."""
    low = high = 0
    step = 97 if quick else 1
    for qn in range(1 << 23, 1 << 24, step):
        error = fixed.recip(qn)[0] * qn - (1 << 46)
        low, high = min(low, error), max(high, error)
    return Fraction(low, 1 << 46), Fraction(high, 1 << 46)


def sample_exponent(n):
    return fixed.recip(n)[1]


def m0_shift(n):
    op = solve.TILE.by_name["m0"]
    return max(0, op.shift - sample_exponent(n))


def det_unit(n):
    """Weight of the stored determinant's LSB in exact moment units."""
    op = solve.TILE.by_name["det"]
    return 1 << max(0, op.shift - sample_exponent(n))


def extreme_quotients(n):
    shift = m0_shift(n)
    values = [(a * b) >> shift for a in (-WORD_MAX - 1, WORD_MAX) for b in (-WORD_MAX, WORD_MAX)]
    return min(values), max(values)


def fewest_triangles(n, longest=8):
    """Fewest non-degenerate triples of n lattice points not all on one line.

    For a line through m of the points and k = n - m points off it, every off point makes
    a triangle with each pair on the line, and every pair of off points with all but at
    most one point of the line. A line meets at most 8 pixels of the tile.
    """
    best = None
    for m in range(2, min(longest, n - 1) + 1):
        k = n - m
        count = k * m * (m - 1) // 2 + k * (k - 1) // 2 * (m - 1)
        best = count if best is None else min(best, count)
    return best


def largest_second_moments(n):
    """Upper bound on suu * svv for n distinct pixels."""
    weights = sorted(((2 * c - 7) ** 2 + (2 * r - 7) ** 2 for r in range(8) for c in range(8)),
                     reverse=True)
    total = sum(weights[:n])
    return total * total // 4


def main(argv):
    global DEPTH_MAX
    quick = "--quick" in argv
    if "--depth-bits" in argv:
        DEPTH_MAX = (1 << int(argv[argv.index("--depth-bits") + 1])) - 1
    low, high = recip_error(quick)
    print(f"reciprocal relative error over [2^23, 2^24){' (every 97th)' if quick else ''}: "
          f"{float(low):.3e} to {float(high):.3e}")
    recip_bound = max(-low, high)

    print("\nn >= 32: largest quotient from any 24-bit numerator and reciprocal")
    for n in (32, 63, 64):
        lo, hi = extreme_quotients(n)
        print(f"  n {n}: shift {m0_shift(n)}, quotient {lo} to {hi}, "
              f"fits 26 bits: {-(1 << 25) <= lo and hi < (1 << 25)}")
    for n in range(32, 65):
        lo, hi = extreme_quotients(n)
        assert -(1 << 25) <= lo and hi < (1 << 25), n

    print("\nn < 32: the same bound does not hold")
    for n in (3, 4, 8, 16, 31):
        lo, hi = extreme_quotients(n)
        print(f"  n {n}: shift {m0_shift(n)}, quotient {lo} to {hi}")

    # A tile that the large term alone marks has both quotients within LIMIT of a multiple
    # of 2^26, one of them nonzero. Per pixel that is a gradient 2^18 K + E, |E| < 192.
    slack = Fraction(LIMIT, 256)
    print("\nn from 3 to 31: least-squares residual bound")
    print("  n  unit  triangles  det_min  f_max       cross     gap   needed  det partial / limit")
    worst_margin = None
    for n in range(3, 32):
        unit = det_unit(n)
        shift = m0_shift(n)
        triangles = fewest_triangles(n)
        det_min = 16 * triangles
        # stored det within 1.5 LSB of the exact one; reciprocal error; clamp only lowers f
        f_max = Fraction(det_min) / (det_min - Fraction(3, 2) * unit) * (1 + recip_bound)
        # numerator rounding (1.5 LSB times the reciprocal) and the floor, per pixel
        rounding = (Fraction(3, 2) * (1 << 23) / (1 << shift) + 1) / 256
        cross = (Fraction(1 << 18) - 14 * (slack + rounding)) / f_max
        gap = cross - (DEPTH_MAX - 1)
        needed = Fraction(DEPTH_MAX - 1, 2) * n / math.sqrt(n - 1)
        partial = Fraction(5, 4) * n * largest_second_moments(n) / unit
        assert gap > needed, n
        assert partial + 2 < (1 << 23), n
        assert 49 * 49 * n * n < (1 << 23), n
        margin = gap / Fraction(needed)
        worst_margin = margin if worst_margin is None else min(worst_margin, margin)
        print(f"  {n:2d} {unit:4d} {triangles:9d} {det_min:8d}  {float(f_max):.5f}  "
              f"{float(cross):9.0f}  {float(gap):8.0f} > {needed:8.0f}  "
              f"{float(partial) / (1 << 23):.3f}")
    print(f"\nsmallest ratio of residual gap to the bound: {float(worst_margin):.3f}")
    print("no tile with n <= 31 can have the large term set alone")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
