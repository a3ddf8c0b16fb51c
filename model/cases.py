"""Writes the top-level test cases under tests/cases/."""

import contextlib
import math
import os
import random
import sys

from . import fixed, frame, oplist, solve, warp
from .frame import (CTRL, CX, CY, FX, FY, GRID, SEAM, SRC_BASE, SRC_STRIDE, FrameModel,
                    TexelMemory, fill_word)

COMMAND = "python3 -m model.cases"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FOCAL = 1500.0
DEPTH_MIN = 1024
DEPTH_MAX = 16384


# Source images

def texture(width, height, rng):
    """Gradients under a pseudo-random pattern, so that a wrong texel changes the pixel."""
    words = []
    for y in range(height):
        for x in range(width):
            red = (x * 200 // max(1, width - 1)) + rng.randrange(56)
            green = (y * 160 // max(1, height - 1)) + ((x * 7 + y * 13) % 32) + rng.randrange(64)
            blue = rng.randrange(256)
            alpha = (x ^ y) & 255
            words.append(red | green << 8 | blue << 16 | alpha << 24)
    return words


class Image:
    def __init__(self, base, stride, width, height, rng):
        if base % 32 or stride % 32 or stride < 4 * width:
            raise ValueError("image base and stride must be multiples of 32 and hold a row")
        self.base = base
        self.stride = stride
        self.width = width
        self.height = height
        self.words = texture(width, height, rng)

    def end(self):
        return self.base + (self.height - 1) * self.stride + 4 * self.width


def texel_memory(images, error_rows=()):
    # A later image would overwrite the rows of an earlier one that it overlaps.
    rows = sorted((image.base + y * image.stride, image.base + y * image.stride + 4 * image.width)
                  for image in images for y in range(image.height))
    for (_, end), (start, _) in zip(rows, rows[1:]):
        if start < end:
            raise ValueError(f"source images overlap at {start:08x}")
    base = min(image.base for image in images)
    end = max(image.end() for image in images)
    words = [fill_word(address) for address in range(base, end, 4)]
    for image in images:
        for y in range(image.height):
            start = (image.base + y * image.stride - base) >> 2
            words[start:start + image.width] = image.words[y * image.width:(y + 1) * image.width]
    return TexelMemory(base, words, error_rows)


# Depth scenes

class Scene:
    """Inverse depth per pixel of a background plane with spheres in front."""

    def __init__(self, cx, cy, plane, spheres=()):
        self.cx = cx
        self.cy = cy
        self.plane = plane
        self.spheres = spheres

    def inverse_depth(self, x, y):
        rho0, gx, gy = self.plane
        best = rho0 + gx * (x - self.cx) + gy * (y - self.cy)
        a, b = (x + 0.5 - self.cx) / FOCAL, (y + 0.5 - self.cy) / FOCAL
        for centre_x, centre_y, centre_z, radius in self.spheres:
            # ray (a, b, 1) against the sphere, nearer root
            dot = a * centre_x + b * centre_y + centre_z
            norm = a * a + b * b + 1
            rest = centre_x ** 2 + centre_y ** 2 + centre_z ** 2 - radius ** 2
            disc = dot * dot - norm * rest
            if disc < 0:
                continue
            distance = (dot - math.sqrt(disc)) / norm
            if distance > 0:
                best = max(best, 1 / distance)
        return best

    def mean(self, width, height):
        points = [(x, y) for x in range(0, width, 4) for y in range(0, height, 4)]
        return sum(self.inverse_depth(x, y) for x, y in points) / len(points)

    def sample(self, x, y):
        return max(DEPTH_MIN, min(DEPTH_MAX, round(self.inverse_depth(x, y) * 4096)))


def depth_beats(tiles_x, tiles_y, sample):
    """Depth stream of a frame; sample(x, y) gives the 16-bit sample of pixel (x, y)."""
    beats = []
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            for j in range(16):
                y = 8 * ty + (j >> 1)
                data = 0
                for k in range(4):
                    x = 8 * tx + 4 * (j & 1) + k
                    data |= (sample(x, y) & 0xFFFF) << (16 * k)
                user = int(ty == 0 and tx == 0 and j == 0)
                last = int(tx == tiles_x - 1 and j == 15)
                beats.append((user, last, data))
    return beats


# Poses

def rotation(rx, ry, rz):
    """Rotation by small angles in degrees about x, then y, then z."""
    ax, ay, az = (math.radians(v) for v in (rx, ry, rz))
    cx, sx, cy, sy, cz, sz = (math.cos(ax), math.sin(ax), math.cos(ay), math.sin(ay),
                              math.cos(az), math.sin(az))
    about_x = [[1, 0, 0], [0, cx, -sx], [0, sx, cx]]
    about_y = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    about_z = [[cz, -sz, 0], [sz, cz, 0], [0, 0, 1]]

    def product(a, b):
        return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]

    return product(about_z, product(about_y, about_x))


def packet(angles, translation, user):
    matrix = rotation(*angles)
    words = [round(matrix[i][j] * 2 ** 30) for i in range(3) for j in range(3)]
    words += [round(v * 2 ** 24) for v in translation]
    return [(int(user and i == 0), int(i == 11), w & 0xFFFFFFFF) for i, w in enumerate(words)]


def row_poses(tiles_y, angles, translation, angle_step, translation_step):
    """Poses of a frame's rows: a start pose that drifts a little from row to row."""
    poses = []
    for row in range(tiles_y):
        poses.append(([a + row * s for a, s in zip(angles, angle_step)],
                      [t + row * s for t, s in zip(translation, translation_step)]))
    return poses


def pose_stream(poses, skip=(), extra=()):
    """Pose words for the rows' poses, leaving out rows in skip and appending extra poses."""
    words = []
    for row, (angles, translation) in enumerate(poses):
        if row not in skip:
            words += packet(angles, translation, row == 0)
    for angles, translation in extra:
        words += packet(angles, translation, False)
    return words


# Frames

def registers(tiles_x, tiles_y, seam, focal, centre, image):
    fx, fy = (round(f * 256) for f in focal)
    cx, cy = (round(c * 256) & 0xFFFFFF for c in centre)
    return [(GRID, (tiles_y - 1) << 16 | (tiles_x - 1)), (SEAM, seam), (FX, fx), (FY, fy),
            (CX, cx), (CY, cy), (SRC_BASE, image.base), (SRC_STRIDE, image.stride), (CTRL, 1)]


def make_frame(tiles_x, tiles_y, image, scene, poses, seam=2, focal=(FOCAL, FOCAL), note="",
               sample=None, skip=(), extra=(), words=None):
    """A frame's inputs. Pose words, when given, replace the packets of the row poses."""
    if image.width != 8 * tiles_x or image.height != 8 * tiles_y:
        raise ValueError("image does not match the grid")
    if words is None:
        words = pose_stream(poses, skip, extra)
    return {"regs": registers(tiles_x, tiles_y, seam, focal, (scene.cx, scene.cy), image),
            "depth": depth_beats(tiles_x, tiles_y, sample or scene.sample),
            "pose": words, "note": note}


# Files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):08x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, summary, frames, images, error_rows=(), root=CASES):
    memory = texel_memory(images, error_rows)
    model = FrameModel(memory)
    results = [model.run(f) for f in frames]
    streams = [result["pixels"] for result in results]
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    for old in os.listdir(directory):
        if old.endswith(".hex"):
            os.remove(os.path.join(directory, old))
    write_hex(os.path.join(directory, "meta.hex"),
              [len(frames), memory.base, len(error_rows)] + sorted(error_rows), 8)
    write_hex(os.path.join(directory, "texels.hex"), memory.words, 8)
    for k, (f, stream) in enumerate(zip(frames, streams)):
        write_hex(os.path.join(directory, f"regs_f{k}.hex"),
                  [address << 32 | data for address, data in f["regs"]], 11)
        write_hex(os.path.join(directory, f"depth_f{k}.hex"),
                  [user << 65 | last << 64 | data for user, last, data in f["depth"]], 17)
        write_hex(os.path.join(directory, f"pose_f{k}.hex"),
                  [user << 33 | last << 32 | data for user, last, data in f["pose"]], 9)
        write_hex(os.path.join(directory, f"pixels_f{k}.hex"),
                  [user << 33 | last << 32 | data for user, last, data in stream], 9)
    saturated = [len(result["saturated_tiles"]) for result in results]
    write_hex(os.path.join(directory, "h_sat.hex"), saturated, 8)
    lines = [f"Generated by {COMMAND}.", summary,
             f"meta.hex, texels.hex: {len(memory.words)} texel words at "
             f"{memory.base:08x}, {len(error_rows)} erroring block rows."]
    marked = []
    for k, f in enumerate(frames):
        config = results[k]["config"]
        kinds = frame_kinds(f, results[k])
        marked.append(sum(kind == "marked" for row in kinds for kind, _ in row))
        lines.append(f"frame {k}: {config['tiles_x']} x {config['tiles_y']} tiles, seam "
                     f"{config['seam']}, {len(f['pose']) // 12} pose packets, {marked[-1]} "
                     f"tiles marked by the slope limit, {saturated[k]} with a saturated "
                     f"homography entry. {f['note']}")
    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.relpath(directory, ROOT)}: {len(frames)} frames, "
          f"{sum(len(s) for s in streams)} pixels, marked tiles by frame {marked}, "
          f"saturating tiles by frame {saturated}")
    return results


# Slope limit

def slope_quotients(record, tx, ty, row):
    """The two checked slope quotients of a tile before rounding, in 2^-20 per metre per pixel."""
    env = solve.TILE.evaluate(solve.tile_values(record, tx, ty, row))
    quotients = []
    for name in ("m0", "m1"):
        op = solve.TILE.by_name[name]
        exponent = fixed.recip(env[solve.TILE.by_name[op.dyn].a])[1] if op.dyn else 0
        quotients.append((env[op.a] * env[op.b]) >> max(0, op.shift - exponent))
    return quotients


def tile_kind(record, tx, ty, row):
    """empty, singular, marked or plane, with the slope quotients.

    The mark that the model gives must agree with the quotients and with an overflow of the
    slope numerators, and a singular or empty tile counts as such whatever its quotients
    are, because the guard already skips its slope terms.
    """
    marks, stats = [], {}
    env = solve.TILE.evaluate(solve.tile_values(record, tx, ty, row), stats, marks)
    quotients = slope_quotients(record, tx, ty, row)
    outside = any(not -oplist.SLOPE_LIMIT <= q < oplist.SLOPE_LIMIT for q in quotients)
    outside |= any(stats[name]["saturate"] for name in stats if name.split(".")[0] in ("qb", "qg"))
    if marks[0] != outside:
        raise ValueError(f"tile ({tx}, {ty}): mark {marks[0]} disagrees with quotients {quotients}")
    if record[0] == 0:
        return "empty", quotients
    if env["chk"] == 0:
        return "singular", quotients
    return ("marked" if marks[0] else "plane"), quotients


def frame_kinds(frame_input, result):
    """Kind and slope quotients of every tile of a frame that the model has run, by row."""
    config = result["config"]
    kinds = []
    for ty, (row, words) in enumerate(zip(frame.split_rows(frame_input["depth"]),
                                          result["poses"])):
        values = solve.row_values(words, config["intrinsics"])
        kinds.append([tile_kind(frame.moments(samples), tx, ty, values)
                      for tx, samples in enumerate(row)])
    return kinds


@contextlib.contextmanager
def without_limit():
    """The solve of release 1.0: the same operation list with no slope check."""
    saved = [(op.limit, op.watch) for op in solve.TILE.ops]
    for op in solve.TILE.ops:
        op.limit = op.watch = False
    try:
        yield
    finally:
        for op, (limit, watch) in zip(solve.TILE.ops, saved):
            op.limit, op.watch = limit, watch


# Cases

def random_scene(tiles_x, tiles_y, rng, centre=None, spheres=2, near=1.0, relief=0.4):
    """A tilted background plane and a few spheres in front of it.

    A sphere stands at 1 - relief to 1 - relief / 3 of the plane's distance, so relief sets
    how far neighbouring tiles part under translation.
    """
    width, height = 8 * tiles_x, 8 * tiles_y
    cx, cy = centre or (width / 2, height / 2)
    rho = near * rng.uniform(0.5, 0.9)
    plane = (rho, rng.uniform(-0.3, 0.3) * rho / width, rng.uniform(-0.3, 0.3) * rho / height)
    balls = []
    for _ in range(spheres):
        depth = rng.uniform(1 - relief, 1 - relief / 3) / rho
        radius = depth * rng.uniform(0.2, 0.45) * min(width, height) / FOCAL
        balls.append(((rng.uniform(0, width) - cx) * depth / FOCAL,
                      (rng.uniform(0, height) - cy) * depth / FOCAL, depth, radius))
    return Scene(cx, cy, plane, balls)


def aimed_poses(tiles_y, shift, rho, rng):
    """Row poses that move content at inverse depth rho by about shift = (dx, dy) pixels.

    Rotation and translation each give half of the shift, and the rows drift by a tenth
    of a pixel or so, which is enough to tell their packets apart in the pixels.
    """
    dx, dy = shift
    angles = (math.degrees(-dy / 2 / FOCAL), math.degrees(dx / 2 / FOCAL),
              rng.uniform(-0.02, 0.02))
    translation = (dx / 2 / FOCAL / rho, dy / 2 / FOCAL / rho, rng.uniform(-0.001, 0.001))
    angle_step = [rng.uniform(-0.005, 0.005) for _ in range(3)]
    translation_step = [rng.uniform(-0.0001, 0.0001) for _ in range(3)]
    return row_poses(tiles_y, angles, translation, angle_step, translation_step)


def random_shift(rng, size=3.0):
    return rng.uniform(-size, size), rng.uniform(-size, size)


def basic_frame():
    rng = random.Random(1)
    tiles_x, tiles_y = 16, 2
    image = Image(0x00080000, 0x240, 8 * tiles_x, 8 * tiles_y, rng)
    scene = Scene(64.0, 8.0, (0.8, 0.0005, 0.004), spheres=[(0.05, 0.0, 0.9, 0.06)])
    poses = row_poses(tiles_y, (-0.05, 0.04, 0.05), (0.002, 0.0004, 0.001),
                      (0.01, 0.01, 0.0), (0.0003, 0.0002, 0.0))
    return make_frame(tiles_x, tiles_y, image, scene, poses,
                      note="Tilted background plane with a sphere in front."), image


def basic():
    frame_input, image = basic_frame()
    write_case("basic", "One small frame of a tilted plane and a sphere under a late pose.",
               [frame_input], [image])


def workload():
    rng = random.Random(2)
    tiles_x, tiles_y = 32, 4
    images, frames = [], []
    # Offsets of 3 to 5 texels, so tiles straddle block rows and columns.
    shifts = [(4.0, 3.5), (-3.5, -4.5), (4.5, -3.0)]
    for k, shift in enumerate(shifts):
        image = Image(0x00100000 + 0x10000 * k, 0x400, 8 * tiles_x, 8 * tiles_y, rng)
        images.append(image)
        scene = random_scene(tiles_x, tiles_y, rng, spheres=3, relief=0.15)
        rho = scene.mean(image.width, image.height)
        poses = aimed_poses(tiles_y, shift, rho, rng)
        frames.append(make_frame(tiles_x, tiles_y, image, scene, poses,
                                 note="Smooth plane and spheres, offsets of 3 to 5 texels."))
    write_case("workload", "Three frames of 32 x 4 tiles at about unit scale, seam 2.",
               frames, images)


HOLE_KINDS = ["empty", "one row", "one column", "one point", "checkerboard", "two points",
              "diagonal", "sparse", "near", "far", "near and far", "full", "largest",
              "smallest", "right half near"]


def hole_sample(kind, scene, rng):
    """Sample function of a tile kind, on tile-local column c and row r."""
    mask = {"empty": lambda c, r: False,
            "one row": lambda c, r: r == 5,
            "one column": lambda c, r: c == 2,
            "one point": lambda c, r: (c, r) == (6, 1),
            "checkerboard": lambda c, r: (c + r) % 2 == 0,
            "two points": lambda c, r: (c, r) in ((1, 1), (6, 6)),
            "diagonal": lambda c, r: c == r,
            "sparse": lambda c, r: rng.random() < 0.2,
            "right half near": lambda c, r: c >= 4}.get(kind, lambda c, r: True)
    fixed = {"near": lambda c, r: DEPTH_MAX, "far": lambda c, r: DEPTH_MIN,
             "near and far": lambda c, r: DEPTH_MAX if (c // 2 + r // 2) % 2 else DEPTH_MIN,
             "largest": lambda c, r: 0xFFFF, "smallest": lambda c, r: 1,
             "right half near": lambda c, r: DEPTH_MAX}
    value = fixed.get(kind)

    def sample(x, y):
        if not mask(x & 7, y & 7):
            return 0
        return value(x & 7, y & 7) if value else scene.sample(x, y)
    return sample


def holes():
    rng = random.Random(3)
    tiles_x, tiles_y = 16, 3
    images = [Image(0x00200000, 0x200, 8 * tiles_x, 8 * tiles_y, rng),
              Image(0x00204000, 0x220, 8 * tiles_x, 8 * tiles_y, rng)]
    frames = []

    # every kind of tile in turn
    scene = random_scene(tiles_x, tiles_y, rng)
    kinds = [HOLE_KINDS[(tx + 5 * ty) % len(HOLE_KINDS)]
             for ty in range(tiles_y) for tx in range(tiles_x)]
    samplers = [hole_sample(kind, scene, rng) for kind in kinds]
    frames.append(make_frame(
        tiles_x, tiles_y, images[0], scene, aimed_poses(tiles_y, (-2.0, 1.5), 1.0, rng),
        sample=lambda x, y: samplers[(y >> 3) * tiles_x + (x >> 3)](x, y),
        note="Empty, one-row, one-column, one-point, checkerboard and extreme-depth tiles, "
             "down to 1 and up to 65535."))

    # scattered holes, and an empty middle row
    scene = random_scene(tiles_x, tiles_y, rng, spheres=3)
    holes_at = {(x, y) for x in range(8 * tiles_x) for y in range(8 * tiles_y)
                if rng.random() < 0.3 or 8 <= y < 16}
    frames.append(make_frame(
        tiles_x, tiles_y, images[1], scene, aimed_poses(tiles_y, (2.5, -1.0), 1.0, rng),
        sample=lambda x, y: 0 if (x, y) in holes_at else scene.sample(x, y),
        note="Three holes in ten at random and an empty tile row."))
    write_case("holes", "Tiles with holes, with too few samples for a plane, and at the depth "
               "limits.", frames, images)


def seams():
    rng = random.Random(4)
    layouts = [  # seam, grid, base, stride, focal, principal point offset
        (0, (16, 2), 0x00300000, 0x200, (1500.0, 1500.0), (0.0, 0.0)),
        (1, (12, 3), 0x00310000, 0x1A0, (1400.0, 1450.0), (-0.5, 0.25)),
        (3, (20, 2), 0x00320020, 0x300, (1600.0, 1600.0), (1.0, -1.0)),
        (4, (8, 4), 0x00330000, 0x2000, (1500.0, 1525.5), (-0.25, 0.5))]
    images, frames = [], []
    for seam, (tiles_x, tiles_y), base, stride, focal, offset in layouts:
        image = Image(base, stride, 8 * tiles_x, 8 * tiles_y, rng)
        images.append(image)
        centre = (4.0 * tiles_x + offset[0], 4.0 * tiles_y + offset[1])
        scene = random_scene(tiles_x, tiles_y, rng, centre=centre, spheres=3, near=1.5,
                             relief=0.6)
        rho = scene.mean(image.width, image.height)
        frames.append(make_frame(
            tiles_x, tiles_y, image, scene, aimed_poses(tiles_y, random_shift(rng), rho, rng),
            seam=seam, focal=focal,
            note=f"Seam {seam}, source at {base:08x} with stride {stride:x}."))
    write_case("seams", "Four frames that change the seam width, source layout, intrinsics "
               "and grid.", frames, images)


def grid_limits():
    rng = random.Random(5)
    grids = [(1, 1), (1, 3), (3, 1), (256, 1), (2, 12)]
    images, frames = [], []
    base = 0x00400000
    for tiles_x, tiles_y in grids:
        stride = 32 * tiles_x
        image = Image(base, stride, 8 * tiles_x, 8 * tiles_y, rng)
        base += (stride * 8 * tiles_y + 0xFFF) & ~0xFFF
        images.append(image)
        scene = random_scene(tiles_x, tiles_y, rng, spheres=1 + tiles_x // 64)
        # Eight texel rows leave little room for vertical motion.
        shift = (rng.uniform(-3.0, 3.0), rng.uniform(-0.6, 0.6))
        rho = scene.mean(image.width, image.height)
        frames.append(make_frame(tiles_x, tiles_y, image, scene,
                                 aimed_poses(tiles_y, shift, rho, rng),
                                 note=f"Grid of {tiles_x} x {tiles_y} tiles."))
    write_case("grid_limits", "The smallest grids, the widest row and a tall narrow grid.",
               frames, images)


def footprint():
    rng = random.Random(6)
    frames = []

    # near tiles beside far ones
    tiles_x, tiles_y = 12, 3
    near_image = Image(0x00500000, 0x180, 8 * tiles_x, 8 * tiles_y, rng)
    scene = Scene(48.0, 12.0, (0.25, 0.0, 0.0))
    near_tiles = {(3, 1), (4, 0), (8, 1), (8, 2)}

    def near_or_far(x, y):
        return round(2.5 * 4096) if (x >> 3, y >> 3) in near_tiles else 1024
    frames.append(make_frame(
        tiles_x, tiles_y, near_image, scene,
        row_poses(tiles_y, (0.02, -0.02, 0.0), (0.005, 0.0, 0.0), (0.0, 0.0, 0.0),
                  (0.0, 0.0, 0.0)),
        sample=near_or_far,
        note="Tiles at 0.4 m beside tiles at 4 m under 5 mm of motion."))

    # A floor seen at a grazing angle: 8 rows of one tile spread over about 30 texel
    # rows, more than the conflict-free window holds. The slopes stay just below the
    # slope limit, because a marked tile would be flat, and 10 mm of motion spreads them.
    tiles_x, tiles_y = 8, 8
    steep_image = Image(0x00508000, 0x100, 8 * tiles_x, 8 * tiles_y, rng)
    scene = Scene(32.0, 32.0, (1.0, 0.0, 0.0))
    steep_tiles = {(3, 3): 0.046, (5, 4): 0.0455}

    def steep(x, y):
        slope = steep_tiles.get((x >> 3, y >> 3))
        if slope is None:
            return 4096
        return round((1.0 + slope * ((y & 7) - 3.5)) * 4096)
    frames.append(make_frame(
        tiles_x, tiles_y, steep_image, scene,
        row_poses(tiles_y, (0.0, 0.0, 0.0), (0.0, 0.01, 0.0), (0.0, 0.0, 0.0),
                  (0.0, 0.0, 0.0)),
        sample=steep,
        note="Two steep tiles whose footprints are taller than the conflict-free window."))
    results = write_case("footprint", "Parallax between near and far tiles, and footprints "
                         "that must stall the warp.", frames, [near_image, steep_image])
    kinds = frame_kinds(frames[1], results[1])
    for tx, ty in steep_tiles:
        height = source_span(results[1], tx, ty)[1]
        if kinds[ty][tx][0] != "plane" or height <= 32:
            raise SystemExit(f"footprint: steep tile ({tx}, {ty}) is {kinds[ty][tx][0]} and "
                             f"{height} texels tall, not a plane taller than 32 texels")


def source_span(result, tx, ty):
    """Width and height in texels of the source points of a tile's 64 pixels."""
    row = result["homographies"][ty]
    tile = frame.tile_description(row, tx, result["config"]["seam"])
    points = [warp.source_point(tile, c, r) for r in range(8) for c in range(8)]
    return tuple((max(p[i] for p in points) - min(p[i] for p in points)) / 32 for i in (0, 1))


def read_rows(result):
    """Byte addresses of the block rows that the taps of a frame read."""
    config = result["config"]
    width, height = 8 * config["tiles_x"], 8 * config["tiles_y"]
    rows = set()
    for row in result["homographies"]:
        for tx in range(len(row)):
            tile = frame.tile_description(row, tx, config["seam"])
            for r in range(8):
                for c in range(8):
                    x0, x1, y0, y1, _, _ = warp.taps(*warp.source_point(tile, c, r), width, height)
                    for x in (x0, x1):
                        for y in (y0, y1):
                            rows.add(config["src_base"] + y * config["src_stride"] + 32 * (x >> 3))
    return rows


def axi_err():
    rng = random.Random(7)
    tiles_x, tiles_y = 16, 2
    image = Image(0x00600000, 0x200, 8 * tiles_x, 8 * tiles_y, rng)
    scene = random_scene(tiles_x, tiles_y, rng)
    rho = scene.mean(image.width, image.height)
    frames = [make_frame(tiles_x, tiles_y, image, scene,
                         aimed_poses(tiles_y, random_shift(rng), rho, rng),
                         note="Same source in both frames, four block rows fail.")
              for _ in range(2)]

    # fail block rows that the taps really read, in both frames
    model = FrameModel(texel_memory([image]))
    read = [read_rows(model.run(f)) for f in frames]
    candidates = sorted(read[0] & read[1])
    error_rows = [candidates[i * len(candidates) // 4 + 3] for i in range(4)]
    write_case("axi_err", "Bursts that return SLVERR, read as zero texels.", frames, [image],
               error_rows)


def pose_drop():
    rng = random.Random(8)
    tiles_x, tiles_y = 16, 4
    image = Image(0x00700000, 0x200, 8 * tiles_x, 8 * tiles_y, rng)
    scene = random_scene(tiles_x, tiles_y, rng)
    frames = []

    # Rows drift by about a texel, so the packet that a row takes shows in its pixels.
    poses = row_poses(tiles_y, (0.02, -0.03, 0.0), (0.002, 0.001, 0.0), (0.04, -0.04, 0.02),
                      (0.0005, 0.0005, 0.0))
    frames.append(make_frame(tiles_x, tiles_y, image, scene, poses, skip={1},
                             note="The packet of row 1 is lost, so rows 1 and 2 take the "
                                  "packets sent for rows 2 and 3, and row 3 reuses row 2's."))
    poses = row_poses(tiles_y, (-0.03, 0.02, 0.01), (-0.001, 0.002, 0.0), (-0.04, 0.03, 0.0),
                      (-0.0005, 0.0004, 0.0))
    frames.append(make_frame(tiles_x, tiles_y, image, scene, poses,
                             extra=[((0.5, 0.5, 0.5), (0.005, 0.005, 0.005))],
                             note="One packet too many after row 3."))
    poses = row_poses(tiles_y, (0.01, 0.01, -0.01), (0.001, -0.001, 0.0), (0.03, 0.03, 0.0),
                      (0.0004, -0.0004, 0.0))
    frames.append(make_frame(tiles_x, tiles_y, image, scene, poses,
                             note="Row 0 drops the extra packet, then every row is in order."))

    # Frame 3 runs short. Its last row is narrow enough to wait in the moment FIFO, so
    # its depth ends and frame 4's row 0 packet can follow frame 4's first depth beat.
    narrow_x, narrow_y = 2, 3
    narrow_image = Image(0x00708000, 0x40, 8 * narrow_x, 8 * narrow_y, rng)
    narrow_scene = random_scene(narrow_x, narrow_y, rng)
    ahead = row_poses(tiles_y, (-0.02, -0.02, 0.0), (0.0015, -0.0015, 0.0), (0.04, 0.04, 0.0),
                      (-0.0004, 0.0004, 0.0))
    behind = row_poses(narrow_y, (0.03, 0.0, 0.01), (-0.002, 0.0, 0.0), (-0.03, 0.04, 0.0),
                       (0.0005, 0.0003, 0.0))
    words = packet(*behind[0], True) + packet(*behind[1], False)
    frames.append(make_frame(narrow_x, narrow_y, narrow_image, narrow_scene, None, words=words,
                             note="Two packets for three rows. Row 2 meets frame 4's row 0 "
                                  "packet with pose_user and reuses row 1's pose."))
    words = [w for row in ahead for w in packet(*row, row is ahead[0])]
    frames.append(make_frame(tiles_x, tiles_y, image, scene, None, words=words,
                             note="Row 0 takes the packet that frame 3's row 2 left behind."))
    write_case("pose_drop", "A lost pose packet, an extra one, and a pose_user packet in "
               "mid-frame.", frames, [image, narrow_image])


def reset(base=0x00800000, root=CASES, strides=None):
    """Four frames of their own. With strides, frame k's image starts 0x200 k above base."""
    rng = random.Random(9)
    tiles_x, tiles_y = 16, 2
    images, frames = [], []
    for k in range(4):
        note = "Complete frame with its own source image."
        if strides is None:
            image = Image(base + 0x4000 * k, 0x200, 8 * tiles_x, 8 * tiles_y, rng)
        else:
            image = Image(base + 0x200 * k, strides[k], 8 * tiles_x, 8 * tiles_y, rng)
            bits = [str(bit) for bit in range(5, 16) if strides[k] >> bit & 1]
            named = (f"bits {', '.join(bits[:-1])} and {bits[-1]}" if len(bits) > 1
                     else f"bit {bits[0]}")
            note += f" Stride {strides[k]:x}, which sets SRC_STRIDE {named}."
        images.append(image)
        scene = random_scene(tiles_x, tiles_y, rng)
        rho = scene.mean(image.width, image.height)
        frames.append(make_frame(tiles_x, tiles_y, image, scene,
                                 aimed_poses(tiles_y, random_shift(rng), rho, rng),
                                 seam=1 + k % 4, note=note))
    write_case("reset", "Four frames that do not depend on each other, for the reset runs.",
               frames, images, root=root)


# Address bits 6 to 11, 18 and 24 to 31 of SRC_BASE are 0 in every other case, so a
# source base bit lost between the registers and the texel reads would go unseen. This
# root holds the reset case again with those bits set, which changes no texel or pixel.
BASE_BITS_ROOT = os.path.join(CASES, "base_bits")
BASE_BITS = 0xFF040FC0


def base_bits():
    reset(0x00800000 | BASE_BITS, BASE_BITS_ROOT)


# Bits 11, 12, 14 and 15 of SRC_STRIDE are 0 in every other case. This root holds the
# reset case again with strides that set each of them in two frames. The strides are
# multiples of 0x800 and the images start 0x200 apart, so their rows interleave in one
# span of about 510 KB rather than four, and the pixels stay those of reset.
STRIDE_BITS_ROOT = os.path.join(CASES, "stride_bits")
STRIDE_BITS = (0x8800, 0x5000, 0x8000, 0x5800)


def stride_bits():
    reset(0x00800000, STRIDE_BITS_ROOT, STRIDE_BITS)


def booth():
    """Seed 0 of the directed Booth search again, with the pixels of the slope limit."""
    from . import directed_booth
    frame_input, image = directed_booth.candidate(0)
    results = write_case("booth", "", [frame_input], [image])
    hits, changed = booth_digit(frame_input, results[0], texel_memory([image]))
    marked = sum(kind == "marked" for row in frame_kinds(frame_input, results[0])
                 for kind, _ in row)
    lines = [f"Generated by {COMMAND} booth.",
             "One frame of steep, far, near and sparse tiles, seed 0 of the search of "
             "python3 -m model.directed_booth, with the expected pixels of the slope limit.",
             f"frame 0: {directed_booth.TILES_X} x {directed_booth.TILES_Y} tiles, seam 2, "
             f"{directed_booth.TILES_Y} pose packets, {marked} tiles marked by the slope limit.",
             f"{hits} multiply-adds of pipe 1 reach the top Booth digit -1, and a wrong partial "
             f"product for that digit changes {changed} pixels. The plane_limits case has a "
             "tile whose pixels do change."]
    with open(os.path.join(CASES, "booth", "README"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Tiles at the slope limit

LIMIT = oplist.SLOPE_LIMIT
FAMILIES = ("near line", "half filled", "steep and far")

# Quotients this close to the limit count as just below or just above it (LSB).
NEAR_LIMIT = 512

# five and three samples within half a pixel of a line
LINE_OF_FIVE = {(0, 2), (2, 3), (4, 3), (5, 4), (7, 4)}
LINE_OF_THREE = {(1, 6), (3, 5), (6, 3)}

NEUTRAL_ROW = solve.row_values([w for _, _, w in packet((0, 0, 0), (0, 0, 0), True)],
                               [frame.RESET[address] for address in (FX, FY, CX, CY)])


def plane_tile(rho, slope, keep=lambda c, r: True):
    """Samples of the plane rho + slope . (c - 3.5, r - 3.5) per metre where keep holds."""
    return [[max(1, min(65535, round((rho + slope[0] * (c - 3.5) + slope[1] * (r - 3.5))
                                     * 4096))) if keep(c, r) else 0
             for c in range(8)] for r in range(8)]


def straddle(build, high=0.1, steps=48):
    """The last unmarked and the first marked tile of build(s) for s from 0 to high.

    The slope quotients depend on the samples alone, so a neutral row will do.
    """
    def kind(samples):
        return tile_kind(frame.moments(samples), 0, 0, NEUTRAL_ROW)[0]

    low = 0.0
    below, above = build(low), build(high)
    if kind(below) != "plane" or kind(above) != "marked":
        raise ValueError("the tile family does not cross the slope limit")
    for _ in range(steps):
        middle = (low + high) / 2
        samples = build(middle)
        if kind(samples) == "marked":
            high, above = middle, samples
        else:
            low, below = middle, samples
    return below, above


def saturated_in_1_0(samples, tx, ty, row):
    """Operations that saturate or clamp for this tile without the slope check."""
    stats = {}
    with without_limit():
        solve.solve_tile(frame.moments(samples), tx, ty, row, stats)
    return sorted(name for name, record in stats.items() if record["saturate"] or record["clamp"])


def directed_tiles():
    """Directed tiles by frame and position: (family, side, samples)."""
    line, half_filled, far = FAMILIES
    near_line = {}
    for sign, name in ((1, "+"), (-1, "-")):
        near_line[name] = straddle(lambda s: plane_tile(1.0, (sign * s, 0),
                                                        lambda c, r: (c, r) in LINE_OF_FIVE))
    half = {}
    for slope, name in (((1, 0), "+"), ((0, -1), "-")):
        half[name] = straddle(lambda s: plane_tile(13.0, (slope[0] * s, slope[1] * s),
                                                   lambda c, r: c >= 3))
    diagonal = straddle(lambda s: plane_tile(14.0, (-s, 0), lambda c, r: c + r >= 8))
    steep = {}
    for slope, name in (((1, 0), "+"), ((-1, 0), "-"), ((0, -1), "y-")):
        steep[name] = straddle(lambda s: plane_tile(1.0, (slope[0] * s, slope[1] * s)))

    first = {
        (0, 0): (line, "above", near_line["+"][1]),
        (2, 0): (line, "below", near_line["+"][0]),
        (4, 0): (line, "below", near_line["-"][0]),
        (5, 0): (line, "above", near_line["-"][1]),
        (7, 0): (line, "saturating", plane_tile(1.0, (-0.3, 1.0),
                                                lambda c, r: (c, r) in LINE_OF_THREE)),
        (9, 0): ("sequence", "empty", plane_tile(1.0, (0, 0), lambda c, r: False)),
        (10, 0): ("sequence", "above", straddle(lambda s: plane_tile(
            1.0, (0, -s), lambda c, r: (c, r) in LINE_OF_THREE))[1]),
        (11, 0): ("sequence", "singular", plane_tile(1.0, (0.01, 0), lambda c, r: r == 5)),
        (13, 0): (half_filled, "saturating", plane_tile(14.0, (0, 0), lambda c, r: c >= 5)),
        (1, 1): (half_filled, "below", half["+"][0]),
        (2, 1): (half_filled, "above", half["+"][1]),
        (4, 1): (half_filled, "below", half["-"][0]),
        (5, 1): (half_filled, "above", half["-"][1]),
        # flat at 50,000: qb.0 saturates while the slope quotient stays inside the limit
        (7, 1): (half_filled, "saturating", plane_tile(50000 / 4096, (0, 0), lambda c, r: c <= 3)),
        # the same tile filled on the other side overflows qb.0 downwards
        (13, 1): (half_filled, "saturating", plane_tile(50000 / 4096, (0, 0), lambda c, r: c >= 4)),
        (9, 1): (half_filled, "below", diagonal[0]),
        (10, 1): (half_filled, "above", diagonal[1]),
        (12, 1): (half_filled, "booth digit", plane_tile(10.0, (0.01, 0.02),
                                                          lambda c, r: r <= 3)),
        (15, 1): ("row end", "above", steep["+"][1]),
    }
    wide = {
        (244, 0): (far, "below", steep["y-"][0]),
        (245, 0): (far, "above", steep["y-"][1]),
        (248, 0): (far, "below", steep["+"][0]),
        (250, 0): (far, "above", steep["+"][1]),
        (252, 0): (far, "below", steep["-"][0]),
        (253, 0): (far, "above", steep["-"][1]),
        (254, 0): (far, "saturating", plane_tile(1.0, (0.2, 0))),
    }
    return [first, wide]


def check_directed(directed, frames, results, images):
    """Which directed tiles are marked, checked against what each was made for."""
    line, half_filled, far = FAMILIES
    expected = {"below": "plane", "above": "marked", "saturating": "marked", "empty": "empty",
                "singular": "singular", "booth digit": "plane"}
    sides = set()
    lines = []
    for k, (tiles, f, result) in enumerate(zip(directed, frames, results)):
        kinds = frame_kinds(f, result)
        rows = [solve.row_values(words, result["config"]["intrinsics"])
                for words in result["poses"]]
        for ty, row in enumerate(kinds):
            for tx, (kind, quotients) in enumerate(row):
                if (tx, ty) not in tiles:
                    if kind != "plane":
                        raise SystemExit(f"plane_limits: background tile ({tx}, {ty}) of frame "
                                         f"{k} is {kind}")
                    continue
                family, side, samples = tiles[(tx, ty)]
                saturated = saturated_in_1_0(samples, tx, ty, rows[ty])
                if kind != expected[side]:
                    raise SystemExit(f"plane_limits: {family} tile ({tx}, {ty}) of frame {k} is "
                                     f"{kind}, made to be {side} the limit")
                worst = max(quotients, key=abs)
                distance = worst - LIMIT if worst >= 0 else -LIMIT - 1 - worst
                if side in ("below", "above") and family in (line, half_filled, far):
                    if not -NEAR_LIMIT <= distance < NEAR_LIMIT:
                        raise SystemExit(f"plane_limits: {family} tile ({tx}, {ty}) has quotient "
                                         f"{worst}, not within {NEAR_LIMIT} of the limit")
                    sides.add((family, side))
                if side == "below" and saturated:
                    raise SystemExit(f"plane_limits: unmarked tile ({tx}, {ty}) saturates "
                                     f"{saturated}")
                if side == "saturating" and not saturated:
                    raise SystemExit(f"plane_limits: tile ({tx}, {ty}) saturates nothing in 1.0")
                lines.append(f"frame {k} tile ({tx}, {ty}): {family}, {side}, {kind}, quotients "
                             f"{quotients[0]} and {quotients[1]}, saturating without the "
                             f"limit: {', '.join(saturated) or 'nothing'}")
    missing = {(family, side) for family in (line, half_filled, far)
               for side in ("below", "above")} - sides
    if missing:
        raise SystemExit(f"plane_limits: no tile {sorted(missing)}")
    order = [kind for row in frame_kinds(frames[0], results[0]) for kind, _ in row]
    if "empty marked singular" not in " ".join(order):
        raise SystemExit("plane_limits: no marked tile between an empty and a singular one")
    hits, changed = booth_digit(frames[0], results[0], texel_memory(images))
    if not changed:
        raise SystemExit("plane_limits: no pixel depends on pipe 1's top Booth digit -1")
    lines.append(f"frame 0: {hits} multiply-adds of pipe 1 reach the top Booth digit -1, and a "
                 f"wrong partial product for that digit changes {changed} pixels.")
    return lines


def booth_digit(frame_input, result, memory):
    """Pipe 1's operands at the top Booth digit -1 in a frame, and the pixels that a wrong
    partial product for that digit changes, with the committed microcode for two pipes."""
    from . import directed_booth, ucode
    program = ucode.read_generated(directed_booth.PACKAGE, directed_booth.ROM)[directed_booth.PIPES]
    exact, hits = directed_booth.run_microcode(program, frame_input, result["config"], False)
    if exact != result["homographies"]:
        raise SystemExit("the committed microcode disagrees with the operation list")
    if not hits:
        return 0, 0
    wrong, _ = directed_booth.run_microcode(program, frame_input, result["config"], True)
    pixels = frame.warp_frame(wrong, result["config"], memory)
    return len(hits), sum(seen != want for seen, want in zip(pixels, result["pixels"]))


def plane_limits():
    rng = random.Random(10)
    directed = directed_tiles()
    layouts = [(16, 2, 0x00A00000, 0x200), (256, 1, 0x00A10000, 0x2000)]
    images, frames = [], []
    for k, ((tiles_x, tiles_y, base, stride), tiles) in enumerate(zip(layouts, directed)):
        image = Image(base, stride, 8 * tiles_x, 8 * tiles_y, rng)
        images.append(image)
        width, height = image.width, image.height
        scene = Scene(width / 2, height / 2,
                      (0.8, 0.05 * 0.8 / width, -0.1 * 0.8 / height))
        rho = scene.mean(width, height)

        def sample(x, y, tiles=tiles, scene=scene):
            tile = tiles.get((x >> 3, y >> 3))
            return tile[2][y & 7][x & 7] if tile else scene.sample(x, y)
        frames.append(make_frame(tiles_x, tiles_y, image, scene,
                                 aimed_poses(tiles_y, (1.5, -0.5), rho, rng), sample=sample,
                                 note=("Tiles on both sides of the slope limit, and an empty, a "
                                       "marked and a singular tile in a row." if k == 0 else
                                       "Steep tiles on both sides of the slope limit at the far "
                                       "end of the widest row.")))
    results = write_case("plane_limits", "Tiles just below and just above the slope limit, "
                         "near a line, half filled and steep far from the origin.",
                         frames, images)
    lines = check_directed(directed, frames, results, images)
    with open(os.path.join(CASES, "plane_limits", "README"), "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# Frame boundaries

# Frame 0 is the frame of basic, so the run of these frames can take the place of basic's.
FRAME_GRIDS = [(16, 2), (1, 2), (1, 1), (8, 2), (1, 3), (2, 1), (16, 1), (1, 1), (3, 1),
               (8, 2), (1, 2), (1, 1), (16, 1), (1, 3), (1, 1)]


def foreign_pixels(result, other, memory):
    """Pixels of a frame that change when its tiles sample the other frame's source."""
    config = dict(result["config"])
    for key in ("src_base", "src_stride", "tiles_x", "tiles_y", "seam"):
        config[key] = other["config"][key]
    pixels = frame.warp_frame(result["homographies"], config, memory)
    return sum(seen != want for seen, want in zip(pixels, result["pixels"]))


def frames(folder="frames/basic"):
    """Wide frames, each followed by a frame one tile wide and a frame of one to three tiles.

    Every frame has its own source image and layout. A frame must give other pixels with
    the source of any frame up to two away, because the frame two on shares its cache tag
    parity and the next frame's configuration is the one that its last row could take.
    """
    rng = random.Random(11)
    first, first_image = basic_frame()
    images, frames_in = [first_image], [first]
    base = (first_image.end() + 0xFFF) & ~0xFFF
    for k, (tiles_x, tiles_y) in enumerate(FRAME_GRIDS[1:], 1):
        stride = 32 * tiles_x + 32 * (k % 3)
        image = Image(base, stride, 8 * tiles_x, 8 * tiles_y, rng)
        base = ((image.end() + 0xFFF) & ~0xFFF) + 0x20 * k
        images.append(image)
        # A sphere on a tile or two would leave a frame with every tile marked.
        scene = random_scene(tiles_x, tiles_y, rng, spheres=int(tiles_x * tiles_y > 3))
        rho = scene.mean(image.width, image.height)
        shift = (rng.uniform(-1.5, 1.5), rng.uniform(-1.0, 1.0))
        frames_in.append(make_frame(tiles_x, tiles_y, image, scene,
                                    aimed_poses(tiles_y, shift, rho, rng), seam=1 + k % 3,
                                    note=f"Source at {image.base:08x} with stride "
                                         f"{stride:x}."))
    results = write_case(folder, "Wide frames, each followed by a frame one tile wide and a "
                         "small frame, every one with its own source image.", frames_in, images)
    memory = texel_memory(images)
    lines = []
    for k, result in enumerate(results):
        counts = [foreign_pixels(result, results[j], memory) for j in (k - 2, k - 1, k + 1, k + 2)
                  if 0 <= j < len(results)]
        if min(counts) < 16:
            raise SystemExit(f"{folder}: frame {k} changes only {min(counts)} pixels with the "
                             "source of a frame up to two away")
        lines.append(f"frame {k}: at least {min(counts)} of its {len(result['pixels'])} pixels "
                     "change with the source of a frame up to two away.")
    with open(os.path.join(CASES, folder, "README"), "a") as handle:
        handle.write("\n".join(lines) + "\n")


# Homography saturation

# Tile (0, 0) of design review row E5: a full tile at 4 per metre whose slopes are
# 0.0399 per metre per pixel, inside the accuracy envelope, with the principal point at
# (1024, 1024) and 8.5 mm of translation. m.b is then close to 1, so s and H22 are close
# to 0 and the entries divided by H22 saturate.
E5_CENTRE = (1024.0, 1024.0)
E5_SLOPES = (-0.0399, -0.0399)
E5_TRANSLATION = (-0.00467, -0.00467, -0.00535)

# The same tile under another 8.5 mm clips h4 and h0 alone, which the engine captures in
# consecutive cycles with two pipes, so that it raises a single event.
SINGLE_TRANSLATION = (-0.00559, -0.00539, -0.00346)

# A tile of the same kind, rising the other way under another 8.5 mm, whose partial
# sums saturate while every entry ends inside 24 bits, so it leaves H_SAT clear. An
# empty stage that follows it through the engine would capture clipped values.
PARTIAL_SLOPES = (0.0399, 0.0399)
PARTIAL_TRANSLATION = (0.00371, 0.00334, 0.00688)


def saturated_entries(frame_input, result):
    """Entries that saturate, by tile, for the tiles of a frame that have any."""
    config = result["config"]
    tiles = {}
    for ty, (row, words) in enumerate(zip(frame.split_rows(frame_input["depth"]),
                                          result["poses"])):
        values = solve.row_values(words, config["intrinsics"])
        for tx, samples in enumerate(row):
            entries = []
            solve.solve_tile(frame.moments(samples), tx, ty, values, saturated=entries)
            if entries:
                tiles[(tx, ty)] = sorted(entries)
    return tiles


# the operations that form the entries from s, g and the row values
ENTRY_OPS = ("sy", "by0", "by1", "by2") + tuple(f"h{i}" for i in range(8))


def clipped_inside(frame_input, result, tx, ty):
    """The operations inside the sums of a tile's entries that saturate."""
    words = result["poses"][ty]
    values = solve.row_values(words, result["config"]["intrinsics"])
    samples = frame.split_rows(frame_input["depth"])[ty][tx]
    stats = {}
    solve.solve_tile(frame.moments(samples), tx, ty, values, stats)
    return sorted(name for name, record in stats.items() if record["saturate"]
                  and name.split(".")[0] in ENTRY_OPS and name not in ENTRY_OPS[4:])


def h_sat():
    rng = random.Random(12)
    e5 = plane_tile(4.0, E5_SLOPES)
    partial = plane_tile(4.0, PARTIAL_SLOPES)
    background = plane_tile(1.0, (0.002, -0.001))
    scene = Scene(*E5_CENTRE, (1.0, 0.0, 0.0))
    layouts = [(4, 4, 0x00C00000, 0x100), (4, 4, 0x00C02000, 0x100), (1, 1, 0x00C04000, 0x20),
               (2, 1, 0x00C04400, 0x40), (1, 1, 0x00C04800, 0x20)]
    steep = [(e5, {(0, 0), (0, 3)}), (e5, {(0, 0), (0, 3)}), (e5, {(0, 0)}), (partial, {(0, 0)}),
             (e5, {(0, 0)})]
    translations = [E5_TRANSLATION, tuple(v / 8 for v in E5_TRANSLATION), E5_TRANSLATION,
                    PARTIAL_TRANSLATION, SINGLE_TRANSLATION]
    saturating = [{(0, 0), (0, 3)}, set(), {(0, 0)}, set(), {(0, 0)}]
    notes = ["The tile of review row E5 at (0, 0) and again at (0, 3), each under its row's "
             "pose of 8.5 mm, which saturates entries of both.",
             "The same depth under a translation of about 1 mm, which saturates nothing.",
             "The tile of review row E5 alone.",
             "A tile whose partial sums saturate but whose entries do not, and a plane "
             "beside it.",
             "The tile of review row E5 under another 8.5 mm, which saturates h0 and h4 "
             "alone."]
    images, frames_in = [], []
    for (tiles_x, tiles_y, base, stride), (samples, tiles), translation, note in zip(
            layouts, steep, translations, notes):
        image = Image(base, stride, 8 * tiles_x, 8 * tiles_y, rng)
        images.append(image)

        def sample(x, y, samples=samples, tiles=tiles):
            return (samples if (x >> 3, y >> 3) in tiles else background)[y & 7][x & 7]
        frames_in.append(make_frame(tiles_x, tiles_y, image, scene,
                                    row_poses(tiles_y, (0.0, 0.0, 0.0), translation,
                                              (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)),
                                    sample=sample, note=note))
    results = write_case("h_sat", "Tiles whose homography entries saturate, for "
                         "STATUS.H_SAT, the same depth without, and a tile that saturates "
                         "only inside its entries' sums.", frames_in, images)
    lines = []
    for k, (f, result, want) in enumerate(zip(frames_in, results, saturating)):
        found = saturated_entries(f, result)
        if set(found) != want:
            raise SystemExit(f"h_sat: frame {k} saturates tiles {sorted(found)}, made for "
                             f"{sorted(want)}")
        for (tx, ty), entries in sorted(found.items()):
            lines.append(f"frame {k} tile ({tx}, {ty}): entries "
                         f"{', '.join(f'h{i}' for i in entries)} saturate.")
    if saturated_entries(frames_in[4], results[4])[(0, 0)] != [0, 4]:
        raise SystemExit("h_sat: tile (0, 0) of frame 4 saturates other entries than h0 and h4")
    clipped = clipped_inside(frames_in[3], results[3], 0, 0)
    if not clipped:
        raise SystemExit("h_sat: tile (0, 0) of frame 3 saturates no partial sum")
    lines.append(f"frame 3 tile (0, 0): {', '.join(clipped)} saturate, and no entry does.")
    with open(os.path.join(CASES, "h_sat", "README"), "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


BUILDERS = {"basic": basic, "workload": workload, "holes": holes, "seams": seams,
            "grid_limits": grid_limits, "footprint": footprint, "axi_err": axi_err,
            "pose_drop": pose_drop, "reset": reset, "booth": booth,
            "plane_limits": plane_limits, "base_bits": base_bits, "stride_bits": stride_bits,
            "frames": frames, "h_sat": h_sat}


def main(names):
    for name in names or BUILDERS:
        BUILDERS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
