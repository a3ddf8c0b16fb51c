"""Writes the top-level test cases under tests/cases/."""

import math
import os
import random
import sys

from . import frame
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
    """Inverse depth per pixel from a background plane, spheres and hole masks."""

    def __init__(self, cx, cy, plane, spheres=(), holes=None):
        self.cx = cx
        self.cy = cy
        self.plane = plane
        self.spheres = spheres
        self.holes = holes

    def inverse_depth(self, x, y):
        if self.holes and self.holes(x, y):
            return 0.0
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

    def sample(self, x, y):
        rho = self.inverse_depth(x, y)
        if rho == 0:
            return 0
        return max(DEPTH_MIN, min(DEPTH_MAX, round(rho * 4096)))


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
               sample=None, skip=(), extra=()):
    if image.width != 8 * tiles_x or image.height != 8 * tiles_y:
        raise ValueError("image does not match the grid")
    return {"regs": registers(tiles_x, tiles_y, seam, focal, (scene.cx, scene.cy), image),
            "depth": depth_beats(tiles_x, tiles_y, sample or scene.sample),
            "pose": pose_stream(poses, skip, extra), "note": note}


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


BUILDERS = {"basic": basic}


def main(names):
    for name in names or BUILDERS:
        BUILDERS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
