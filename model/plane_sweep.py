"""Sweeps of the slope limit: the accuracy envelope and the three families of tiles
whose plane saturates without it. Run as python3 -m model.plane_sweep [tiles]."""

import math
import random
import sys

from . import frame, reference, solve, warp

# operations that form the plane (slopes and offset) and everything they read
PLANE_OPS = ("C00", "C01", "C02", "C11", "C12", "C22", "det", "chk", "qb", "qg", "ncopy",
             "m0", "m1", "mean", "cu", "cv", "m2g")

# operations whose results a marked tile does not use
UNUSED_MARKED = ("qb", "qg", "m0", "m1")


def random_pose(rng):
    """Up to 3 degrees about a random axis and 10 mm in a random direction."""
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


def plane_samples(rho, slope, keep):
    samples = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            if keep(c, r):
                value = rho + slope[0] * (c - 3.5) + slope[1] * (r - 3.5)
                samples[r][c] = max(1, min(65535, round(value * 4096)))
    return samples


def envelope_tile(rng):
    """Inverse depth 0.25 to 4 per metre, slopes up to 1% of it per pixel, with holes."""
    rho = math.exp(rng.uniform(math.log(0.25), math.log(4)))
    slope = (rng.uniform(-1, 1) * rho * 0.01, rng.uniform(-1, 1) * rho * 0.01)
    holes = rng.choice([0.0, 0.0, 0.1, 0.3, 0.6, 0.9])
    return plane_samples(rho, slope, lambda c, r: rng.random() >= holes)


def line_tile(rng):
    """Two to seven samples within about half a pixel of a line, 0.25 to 16 per metre."""
    count = rng.randint(2, 7)
    angle = rng.uniform(0, math.pi)
    c0, r0 = rng.uniform(0, 7), rng.uniform(0, 7)
    rho = math.exp(rng.uniform(math.log(0.25), math.log(16)))
    slope = [rng.uniform(-1, 1) * rho * rng.choice([0.001, 0.01, 0.1]) for _ in range(2)]
    points = set()
    for _ in range(200):
        t = rng.uniform(-8, 8)
        c = round(c0 + t * math.cos(angle) + rng.choice([0, 0, 0, 1, -1]) * rng.random() * 0.6)
        r = round(r0 + t * math.sin(angle))
        if 0 <= c < 8 and 0 <= r < 8:
            points.add((c, r))
        if len(points) >= count:
            break
    return plane_samples(rho, slope, lambda c, r: (c, r) in points)


def half_tile(rng):
    """The samples on one side of a straight edge through the tile, 8 to 16 per metre."""
    rho = rng.uniform(8, 16)
    slope = [rng.uniform(-1, 1) * rho * rng.choice([0.001, 0.01, 0.05]) for _ in range(2)]
    angle = rng.uniform(0, 2 * math.pi)
    offset = rng.uniform(-1.5, 1.5)
    return plane_samples(rho, slope, lambda c, r: (c - 3.5) * math.cos(angle)
                         + (r - 3.5) * math.sin(angle) > offset)


def steep_tile(rng):
    """Slopes of 10% to 100% of the inverse depth per pixel, 0.25 to 16 per metre."""
    rho = math.exp(rng.uniform(math.log(0.25), math.log(16)))
    steepness = rng.choice([0.1, 0.3, 0.5, 1.0])
    slope = [rng.uniform(-1, 1) * rho * steepness for _ in range(2)]
    holes = rng.choice([0.0, 0.0, 0.0, 0.3])
    return plane_samples(rho, slope, lambda c, r: rng.random() >= holes)


def anywhere(rng):
    return rng.randrange(256), rng.randrange(256)


def far(rng):
    return rng.randrange(200, 256), rng.randrange(120, 256)


FAMILIES = {"envelope": (envelope_tile, anywhere), "near line": (line_tile, anywhere),
            "half filled": (half_tile, anywhere), "steep and far": (steep_tile, far)}


def evaluate(record, tx, ty, row, limit):
    """Homography, mark, and the saturated operations that the plane and the rest used."""
    saved = [(op, op.limit, op.watch) for op in solve.TILE.ops]
    for op in solve.TILE.ops:
        op.limit, op.watch = op.limit and limit, op.watch and limit
    stats, marks = {}, []
    try:
        h = solve.solve_tile(record, tx, ty, row, stats, marks)
    finally:
        for op, was_limit, was_watch in saved:
            op.limit, op.watch = was_limit, was_watch
    saturated = {name for name, r in stats.items() if r["saturate"] or r["clamp"]}
    plane = {name for name in saturated if name.split(".")[0] in PLANE_OPS}
    if marks[0]:
        # a marked tile's plane is its mean alone
        plane = {name for name in plane if name.split(".")[0] in ("mean", "ncopy")}
    return h, marks[0], plane, saturated


def fallback(record, tx, ty, pose, intrinsics):
    """Double-precision homography of the tile's zero-slope plane at its mean."""
    n = record[0]
    flat = [n, 0, 0, 0, 0, 0, record[6], 0, 0]
    # The zero matrix is singular, so the reference takes the mean with zero slopes.
    return reference.homography(flat, tx, ty, pose, intrinsics)


def mapping_error(h, exact):
    worst = 0.0
    for r in range(8):
        for c in range(8):
            xs, ys = warp.map_pixel(h, c, r)
            x, y = reference.map_pixel(exact, c, r)
            worst = max(worst, abs(xs / 32 - x), abs(ys / 32 - y))
    return worst


def sweep(name, tiles, seed=5):
    make, place = FAMILIES[name]
    rng = random.Random(seed)
    counts = {"tiles": 0, "singular": 0, "marked": 0, "changed unmarked": 0,
              "plane saturated before": 0, "plane saturated after": 0,
              "any saturated before": 0, "any saturated after": 0}
    worst = 0.0
    while counts["tiles"] < tiles:
        pose, intrinsics = random_pose(rng), random_intrinsics(rng)
        row = solve.row_values(pose, intrinsics)
        record = frame.moments(make(rng))
        tx, ty = place(rng)
        if record[0] == 0 or (name == "envelope" and record[0] < 8):
            continue
        counts["tiles"] += 1
        before, _, plane_before, any_before = evaluate(record, tx, ty, row, False)
        after, marked, plane_after, any_after = evaluate(record, tx, ty, row, True)
        singular = solve.TILE.evaluate(solve.tile_values(record, tx, ty, row))["chk"] == 0
        counts["singular"] += singular
        counts["marked"] += marked and not singular
        counts["changed unmarked"] += not marked and after != before
        counts["plane saturated before"] += bool(plane_before)
        counts["plane saturated after"] += bool(plane_after)
        counts["any saturated before"] += bool(any_before)
        if marked:
            any_after = {name for name in any_after if name.split(".")[0] not in UNUSED_MARKED}
        counts["any saturated after"] += bool(any_after)
        if marked and not singular:
            error = mapping_error(after, fallback(record, tx, ty, pose, intrinsics))
            worst = max(worst, error)
    counts["worst marked error"] = worst
    return counts


def main(argv):
    tiles = int(argv[0]) if argv else 100000
    for name in FAMILIES:
        counts = sweep(name, tiles if name == "envelope" else max(1, tiles // 10))
        print(f"{name}: " + ", ".join(f"{k} {v:.4f}" if isinstance(v, float) else f"{k} {v}"
                                      for k, v in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
