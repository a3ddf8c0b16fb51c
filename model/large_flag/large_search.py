"""Targeted search for a tile that the large term of the slope check marks on its own.

Run as PYTHONPATH=. python3 model/large_flag/large_search.py [--depth-bits B] [--seed S].
"""

import itertools
import math
import random
import sys

from model import cases, fixed, frame, oplist, solve

LIMIT = oplist.SLOPE_LIMIT
full_over_limit = oplist.over_limit


def low_over_limit(a, b, shift, exponent=0):
    """The check with large3_q dropped: the low 26 bits of the quotient alone."""
    quotient = fixed.to_signed((a * b) >> max(0, shift - exponent), 26)
    return int(not -LIMIT <= quotient < LIMIT)


def large(quotient):
    return not -(1 << 25) <= quotient < (1 << 25)


def run(record, mutant):
    oplist.over_limit = low_over_limit if mutant else full_over_limit
    try:
        stats, marks = {}, []
        env = solve.TILE.evaluate(solve.tile_values(record, 0, 0, cases.NEUTRAL_ROW),
                                  stats, marks)
    finally:
        oplist.over_limit = full_over_limit
    return env, stats, marks[0]


def slope_quotients(env):
    quotients = []
    for name in ("m0", "m1"):
        op = solve.TILE.by_name[name]
        exponent = fixed.recip(env[solve.TILE.by_name[op.dyn].a])[1]
        quotients.append((env[op.a] * env[op.b]) >> max(0, op.shift - exponent))
    return quotients


def classify(record):
    env, stats, mark = run(record, False)
    quotients = slope_quotients(env)
    # Both checks see the same bits when the quotients fit 26 bits.
    mutant_mark = run(record, True)[2] if any(large(q) for q in quotients) else mark
    saturated = any(stats[name]["saturate"] for name in stats
                    if name.split(".")[0] in ("qb", "qg"))
    singular = env["chk"] == 0 or record[0] == 0
    return {"quotients": quotients, "mark": mark, "mutant": mutant_mark,
            "saturated": saturated, "singular": singular,
            "large": any(large(q) for q in quotients)}


def coefficients(points):
    """Integer weights of each sample in qb and qg, and the exact determinant."""
    uv = [(2 * c - 7, 2 * r - 7) for c, r in points]
    n = len(uv)
    su, sv = sum(u for u, _ in uv), sum(v for _, v in uv)
    suu, svv = sum(u * u for u, _ in uv), sum(v * v for _, v in uv)
    suv = sum(u * v for u, v in uv)
    c00, c01, c02 = suu * svv - suv * suv, sv * suv - su * svv, su * suv - suu * sv
    c11, c12, c22 = n * svv - sv * sv, su * sv - n * suv, n * suu - su * su
    det = n * c00 + su * c01 + sv * c02
    a = [c01 + c11 * u + c12 * v for u, v in uv]
    b = [c02 + c12 * u + c22 * v for u, v in uv]
    return a, b, det


def vertex(a, b, angle, top):
    x, y = math.cos(angle), math.sin(angle)
    return [top if x * ai + y * bi > 0 else 1 for ai, bi in zip(a, b)]


def steer(a, b, det, target, top, sweeps=30):
    """Samples in [1, top] whose exact slopes come closest to target (u units)."""
    d = [(1 + top) / 2] * len(a)
    ra = sum(x * y for x, y in zip(a, d)) - target[0] * det
    rb = sum(x * y for x, y in zip(b, d)) - target[1] * det
    for _ in range(sweeps):
        for i, (ai, bi) in enumerate(zip(a, b)):
            norm = ai * ai + bi * bi
            if not norm:
                continue
            new = min(top, max(1, d[i] - (ai * ra + bi * rb) / norm))
            ra += ai * (new - d[i])
            rb += bi * (new - d[i])
            d[i] = new
    return [int(round(x)) for x in d]


def tile(points, depths):
    samples = [[0] * 8 for _ in range(8)]
    for (c, r), value in zip(points, depths):
        samples[r][c] = value
    return samples


def position_sets(rng):
    """Three-sample sets in full, then near-line, sparse and banded sets of 4 to 31."""
    cells = [(c, r) for r in range(8) for c in range(8)]
    for points in itertools.combinations(cells, 3):
        if not min(c for c, _ in points) and not min(r for _, r in points):
            yield points
    directions = [(a, b) for a in range(0, 8) for b in range(-7, 8)
                  if math.gcd(a, b) == 1 and (a > 0 or b == 1)]
    for _ in range(3000):
        a, b = rng.choice(directions)
        count = rng.randint(4, 12)
        start = (rng.randrange(8), rng.randrange(8))
        on_line = [(start[0] + t * a, start[1] + t * b) for t in range(-8, 9)]
        on_line = [p for p in on_line if 0 <= p[0] < 8 and 0 <= p[1] < 8]
        near = [(c, r) for c, r in cells if abs((c - start[0]) * b - (r - start[1]) * a) == 1]
        if len(on_line) < 2 or not near:
            continue
        points = rng.sample(on_line, min(len(on_line), rng.randint(2, count)))
        points += rng.sample(near, min(len(near), count - len(points)))
        yield sorted(points)
    for _ in range(1500):
        count = rng.randint(4, 31)
        angle = rng.uniform(0, math.pi)
        width = rng.choice([0.5, 1.0, 1.5, 2.5])
        centre = (rng.uniform(0, 7), rng.uniform(0, 7))
        band = [(c, r) for c, r in cells
                if abs((c - centre[0]) * math.sin(angle) - (r - centre[1]) * math.cos(angle))
                < width]
        if len(band) >= count:
            yield sorted(rng.sample(band, count))


def main(argv):
    top = (1 << 16) - 1
    seed = 1
    if "--depth-bits" in argv:
        top = (1 << int(argv[argv.index("--depth-bits") + 1])) - 1
    if "--seed" in argv:
        seed = int(argv[argv.index("--seed") + 1])
    rng = random.Random(seed)
    targets = [(k1 << 17, k2 << 17) for k1 in range(-2, 3) for k2 in range(-2, 3)
               if (k1, k2) != (0, 0)]
    counts = {"position sets": 0, "tiles": 0, "non-singular": 0, "large": 0,
              "large, numerators not saturated": 0, "mutant differs": 0}
    peak = 0
    closest = None
    example = None
    by_size = {}
    for points in position_sets(rng):
        a, b, det = coefficients(points)
        if det == 0:
            continue
        counts["position sets"] += 1
        depth_sets = [vertex(a, b, k * math.pi / 8, top) for k in range(16)]
        depth_sets += [steer(a, b, det, t, top) for t in targets]
        for depths in depth_sets:
            record = frame.moments(tile(points, depths))
            result = classify(record)
            counts["tiles"] += 1
            if result["singular"]:
                continue
            counts["non-singular"] += 1
            n = record[0]
            if not result["saturated"]:
                size = max(abs(q) for q in result["quotients"])
                peak = max(peak, size)
                by_size[n] = max(by_size.get(n, 0), size)
            if result["large"]:
                counts["large"] += 1
                if not result["saturated"]:
                    counts["large, numerators not saturated"] += 1
                    low = max(abs(fixed.to_signed(q, 26)) for q in result["quotients"])
                    if closest is None or low < closest[0]:
                        closest = (low, points, depths, result["quotients"])
            if result["mark"] != result["mutant"]:
                counts["mutant differs"] += 1
                if example is None:
                    example = (points, depths, record, result)
    print(f"sample range 1 to {top}, seed {seed}")
    for key, value in counts.items():
        print(f"  {key}: {value}")
    print(f"  largest |quotient| with no numerator saturated: {peak} "
          f"(2^25 = {1 << 25})")
    print("  largest |quotient| by sample count: "
          + ", ".join(f"{n}: {by_size[n]}" for n in sorted(by_size)))
    if closest:
        print(f"  large and unsaturated, smallest low-26-bit magnitude {closest[0]} "
              f"(limit {LIMIT}): samples {list(zip(closest[1], closest[2]))}, "
              f"quotients {closest[3]}")
    if example:
        points, depths, record, result = example
        print(f"  first tile where the mutant differs: samples {list(zip(points, depths))}")
        print(f"    moments {record}")
        print(f"    quotients {result['quotients']}, release 1.1 mark {result['mark']}, "
              f"mutant mark {result['mutant']}, numerators saturated {result['saturated']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
