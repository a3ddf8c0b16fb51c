"""Which sample positions can put both slope quotients near multiples of 2^26.

Run as PYTHONPATH=. python3 model/large_flag/screen.py SIZE [DEPTH_BITS].
"""

import itertools
import sys

from model.fixed import rne

LIMIT = 3 << 14
STEP = 1 << 17          # 2^26 quotient LSB in u units (quotient = beta * 2^9)
TOL = LIMIT / 512       # 96 in u units
DEPTH_TOP = 65535


def exponent(x):
    x = abs(x)
    z = 0
    while (x << z) < (1 << 23):
        z += 1
    return z




def geometry(points):
    uv = [(2 * c - 7, 2 * r - 7) for c, r in points]
    n = len(uv)
    su = sum(u for u, _ in uv)
    sv = sum(v for _, v in uv)
    suu = sum(u * u for u, _ in uv)
    svv = sum(v * v for _, v in uv)
    suv = sum(u * v for u, v in uv)
    c00 = suu * svv - suv * suv
    c01 = sv * suv - su * svv
    c02 = su * suv - suu * sv
    c11 = n * svv - sv * sv
    c12 = su * sv - n * suv
    c22 = n * suu - su * su
    det = n * c00 + su * c01 + sv * c02
    a = [c01 + c11 * u + c12 * v for u, v in uv]
    b = [c02 + c12 * u + c22 * v for u, v in uv]
    return n, det, a, b


def contains(generators, centre, target):
    """Whether target lies in the 2-D zonotope centre + sum [-1, 1] g."""
    x, y = target[0] - centre[0], target[1] - centre[1]
    for gx, gy in generators:
        wx, wy = -gy, gx
        if wx == 0 and wy == 0:
            continue
        reach = sum(abs(wx * hx + wy * hy) for hx, hy in generators)
        if abs(wx * x + wy * y) > reach:
            return False
    return True


def feasible(points, kmax=4):
    """Targets (k1, k2) reachable with samples 1..65535, with the det rounding factor."""
    n, det, a, b = geometry(points)
    if det == 0:
        return n, det, []
    zn = exponent(n)
    stored = rne(det << zn >> 22, 0) if zn >= 22 else rne(det, 22 - zn)
    if abs(stored) <= 2 and zn < 22:
        return n, det, []
    # quotient = beta * 2^9 * det * 2^(zn-22) / stored
    scale = det * 2 ** (zn - 22) / stored
    half = (DEPTH_TOP - 1) / 2
    generators = [(ai * half, bi * half) for ai, bi in zip(a, b)]
    generators += [(det * TOL / scale, 0), (0, det * TOL / scale)]
    centre = (sum(a) * (DEPTH_TOP + 1) / 2, sum(b) * (DEPTH_TOP + 1) / 2)
    found = []
    for k1 in range(-kmax, kmax + 1):
        for k2 in range(-kmax, kmax + 1):
            if (k1, k2) == (0, 0):
                continue
            target = (k1 * STEP * det / scale, k2 * STEP * det / scale)
            if contains(generators, centre, target):
                found.append((k1, k2))
    return n, det, found


def main(argv):
    global DEPTH_TOP
    size = int(argv[0]) if argv else 4
    if len(argv) > 1:
        DEPTH_TOP = (1 << int(argv[1])) - 1
    cells = [(c, r) for r in range(8) for c in range(8)]
    hits = 0
    total = 0
    for points in itertools.combinations(cells, size):
        if min(c for c, _ in points) or min(r for _, r in points):
            continue
        total += 1
        n, det, found = feasible(points)
        if found:
            hits += 1
            if hits <= 20:
                print(points, "det", det, "targets", found)
    print(f"{size} samples: {total} position sets up to translation, {hits} with a reachable target")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
