"""How often STATUS.H_SAT sees a tile whose homography is clipped. Run as
python3 -m model.h_sat_sweep [tiles].

Each tile is full, at 4 per metre with slopes of up to 0.04 per metre per pixel,
anywhere in a 256 x 256 frame, under up to 3 degrees of rotation. Its translation, of
at most 10 mm, is chosen so that 1 - m.b lies within 0.02 of 0, where the homography's
last entry is small and its other entries can saturate (review row E5).
"""

import math
import random
import sys

from . import reference, solve, frame
from .cases import ENTRY_OPS
from .plane_sweep import plane_samples, random_intrinsics


def near_translation(rng, slope, tx, ty, intrinsics):
    """A translation of at most 10 mm with 1 - m.b within 0.02 of 0, or None.

    m.b is w.t for w = K^T m, so such translations fill a disc of the plane
    w.t = 1 - s, and we draw a point of that disc.
    """
    fx, fy, cx, cy = (v / 256 for v in intrinsics)
    offset = 4.0 - slope[0] * (8 * tx + 3.5) - slope[1] * (8 * ty + 3.5)
    w = (fx * slope[0], fy * slope[1], cx * slope[0] + cy * slope[1] + offset)
    norm2 = sum(v * v for v in w)
    nearest = [v * (1 - rng.uniform(-0.02, 0.02)) / norm2 for v in w]
    room = 0.01 ** 2 - sum(v * v for v in nearest)
    if room <= 0:
        return None
    across = [rng.gauss(0, 1) for _ in range(3)]
    along = sum(a * v for a, v in zip(across, w)) / norm2
    across = [a - along * v for a, v in zip(across, w)]
    size = math.sqrt(sum(a * a for a in across))
    radius = math.sqrt(room * rng.random())
    return [n + a / size * radius for n, a in zip(nearest, across)]


def main(count=20000, seed=1):
    rng = random.Random(seed)
    drawn = clipped = flagged = partial_only = 0
    while drawn < count:
        slope = (rng.uniform(-0.04, 0.04), rng.uniform(-0.04, 0.04))
        tx, ty = rng.randrange(256), rng.randrange(256)
        intrinsics = random_intrinsics(rng)
        translation = near_translation(rng, slope, tx, ty, intrinsics)
        if translation is None:
            continue
        drawn += 1
        axis = [rng.gauss(0, 1) for _ in range(3)]
        rotation = reference.rotation_matrix(axis, math.radians(rng.uniform(0, 3)))
        row = solve.row_values(reference.pose_words(rotation, translation), intrinsics)
        record = frame.moments(plane_samples(4.0, slope, lambda c, r: True))
        stats, entries = {}, []
        solve.solve_tile(record, tx, ty, row, stats, saturated=entries)
        chain = any(stats[name]["saturate"] for name in stats
                    if name.split(".")[0] in ENTRY_OPS)
        clipped += chain or bool(entries)
        flagged += bool(entries)
        partial_only += chain and not entries
    print(f"{count} tiles: {clipped} with a clipped homography, {flagged} of them setting "
          f"H_SAT, {partial_only} clipped only inside an entry's multiply-adds or in sy or by")
    return 0


if __name__ == "__main__":
    sys.exit(main(*(int(a) for a in sys.argv[1:])))
