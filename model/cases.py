"""Writes the top-level test cases under tests/cases/."""

import math
import os
import random
import sys

from . import frame, warp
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


def write_case(name, summary, frames, images, error_rows=()):
    memory = texel_memory(images, error_rows)
    model = FrameModel(memory)
    results = [model.run(f) for f in frames]
    streams = [result["pixels"] for result in results]
    directory = os.path.join(CASES, name)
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
    lines = [f"Generated by {COMMAND}.", summary,
             f"meta.hex, texels.hex: {len(memory.words)} texel words at "
             f"{memory.base:08x}, {len(error_rows)} erroring block rows."]
    for k, f in enumerate(frames):
        config = results[k]["config"]
        lines.append(f"frame {k}: {config['tiles_x']} x {config['tiles_y']} tiles, seam "
                     f"{config['seam']}, {len(f['pose']) // 12} pose packets. {f['note']}")
    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote tests/cases/{name}: {len(frames)} frames, "
          f"{sum(len(s) for s in streams)} pixels")
    return results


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


def basic():
    rng = random.Random(1)
    tiles_x, tiles_y = 16, 2
    image = Image(0x00080000, 0x240, 8 * tiles_x, 8 * tiles_y, rng)
    scene = Scene(64.0, 8.0, (0.8, 0.0005, 0.004), spheres=[(0.05, 0.0, 0.9, 0.06)])
    poses = row_poses(tiles_y, (-0.05, 0.04, 0.05), (0.002, 0.0004, 0.001),
                      (0.01, 0.01, 0.0), (0.0003, 0.0002, 0.0))
    frames = [make_frame(tiles_x, tiles_y, image, scene, poses,
                         note="Tilted background plane with a sphere in front.")]
    write_case("basic", "One small frame of a tilted plane and a sphere under a late pose.",
               frames, [image])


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
    # rows, more than the conflict-free window holds.
    tiles_x, tiles_y = 8, 8
    steep_image = Image(0x00508000, 0x100, 8 * tiles_x, 8 * tiles_y, rng)
    scene = Scene(32.0, 32.0, (1.0, 0.0, 0.0))
    steep_tiles = {(3, 3): 0.1, (5, 4): 0.095}

    def steep(x, y):
        slope = steep_tiles.get((x >> 3, y >> 3))
        if slope is None:
            return 4096
        return round((1.0 + slope * ((y & 7) - 3.5)) * 4096)
    frames.append(make_frame(
        tiles_x, tiles_y, steep_image, scene,
        row_poses(tiles_y, (0.0, 0.0, 0.0), (0.0, 0.005, 0.0), (0.0, 0.0, 0.0),
                  (0.0, 0.0, 0.0)),
        sample=steep,
        note="Two steep tiles whose footprints are taller than the conflict-free window."))
    write_case("footprint", "Parallax between near and far tiles, and footprints that must "
               "stall the warp.", frames, [near_image, steep_image])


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


def reset():
    rng = random.Random(9)
    tiles_x, tiles_y = 16, 2
    images, frames = [], []
    for k in range(4):
        image = Image(0x00800000 + 0x4000 * k, 0x200, 8 * tiles_x, 8 * tiles_y, rng)
        images.append(image)
        scene = random_scene(tiles_x, tiles_y, rng)
        rho = scene.mean(image.width, image.height)
        frames.append(make_frame(tiles_x, tiles_y, image, scene,
                                 aimed_poses(tiles_y, random_shift(rng), rho, rng),
                                 seam=1 + k % 4, note="Complete frame with its own source image."))
    write_case("reset", "Four frames that do not depend on each other, for the reset runs.",
               frames, images)


BUILDERS = {"basic": basic, "workload": workload, "holes": holes, "seams": seams,
            "grid_limits": grid_limits, "footprint": footprint, "axi_err": axi_err,
            "pose_drop": pose_drop, "reset": reset}


def main(names):
    for name in names or BUILDERS:
        BUILDERS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
