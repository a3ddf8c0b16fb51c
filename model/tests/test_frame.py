"""Tests of the frame model and of the generated top-level cases."""

import contextlib
import os
import random
import re
import shutil
import tempfile
import unittest

from model import cases, frame, oplist, reference, solve, warp
from model.frame import FrameModel, TexelMemory

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
IDENTITY = ((0.0, 0.0, 0.0), (0.0, 0.0, 0.0))


def expand(texel):
    """The 10-bit pixel that a texel gives when sampled at a texel centre."""
    pixel = 0
    for channel in range(3):
        value = (texel >> (8 * channel)) & 255
        pixel |= ((1027 * value * 1024 + (1 << 17)) >> 18) << (20 - 10 * channel)
    return pixel


def flat_frame(tiles_x, tiles_y, poses, depth=4096):
    rng = random.Random(5)
    image = cases.Image(0x1000, 32 * tiles_x, 8 * tiles_x, 8 * tiles_y, rng)
    scene = cases.Scene(4.0 * tiles_x, 4.0 * tiles_y, (1.0, 0.0, 0.0))
    f = cases.make_frame(tiles_x, tiles_y, image, scene, poses, sample=lambda x, y: depth)
    return f, image


# Double-precision mapping, written from the mathematics alone

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise ValueError(f"{path}: first line gives {count} lines, file has {len(lines) - 1}")
    return [int(line, 16) for line in lines[1:]]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def solve3(matrix, rhs):
    rows = [list(map(float, matrix[i])) + [float(rhs[i])] for i in range(3)]
    for i in range(3):
        pivot = max(range(i, 3), key=lambda k: abs(rows[k][i]))
        rows[i], rows[pivot] = rows[pivot], rows[i]
        for k in range(3):
            if k != i:
                scale = rows[k][i] / rows[i][i]
                rows[k] = [a - scale * b for a, b in zip(rows[k], rows[i])]
    return [rows[i][3] / rows[i][i] for i in range(3)]


def float_plane(samples, tx, ty, flat=False):
    """Least-squares inverse depth per metre as a function of source pixel (x, y).

    A flat plane is the mean inverse depth with zero slopes.
    """
    points = [(8 * tx + c, 8 * ty + r, samples[r][c] / 4096)
              for r in range(8) for c in range(8) if samples[r][c]]
    if not points:
        return [0.0, 0.0, 0.0]
    n = len(points)
    if flat:
        return [0.0, 0.0, sum(p[2] for p in points) / n]
    sx = sum(p[0] for p in points)
    sy = sum(p[1] for p in points)
    sxx = sum(p[0] ** 2 for p in points)
    syy = sum(p[1] ** 2 for p in points)
    sxy = sum(p[0] * p[1] for p in points)
    matrix = [[sxx, sxy, sx], [sxy, syy, sy], [sx, sy, n]]
    determinant = (sxx * (syy * n - sy * sy) - sxy * (sxy * n - sy * sx)
                   + sx * (sxy * sy - syy * sx))
    mean = sum(p[2] for p in points) / n
    if determinant == 0:
        return [0.0, 0.0, mean]
    rhs = [sum(p[0] * p[2] for p in points), sum(p[1] * p[2] for p in points),
           sum(p[2] for p in points)]
    return solve3(matrix, rhs)


def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def float_homography(plane, pose_words, intrinsics, tx, ty):
    fx, fy = intrinsics[0] / 256, intrinsics[1] / 256
    cx, cy = signed(intrinsics[2], 24) / 256, signed(intrinsics[3], 24) / 256
    words = [signed(w, 32) for w in pose_words]
    rotation = [[words[3 * i + j] / 2 ** 30 for j in range(3)] for i in range(3)]
    translation = [w / 2 ** 24 for w in words[9:]]
    k = [[fx, 0, cx], [0, fy, cy], [0, 0, 1]]
    k_inverse = [[1 / fx, 0, -cx / fx], [0, 1 / fy, -cy / fy], [0, 0, 1]]
    a = multiply(multiply(k, rotation), k_inverse)
    b = [sum(k[i][j] * translation[j] for j in range(3)) for i in range(3)]
    s = 1 - sum(plane[i] * b[i] for i in range(3))
    left = [[(s if i == j else 0) + b[i] * plane[j] for j in range(3)] for i in range(3)]
    shift = [[1, 0, 8 * tx], [0, 1, 8 * ty], [0, 0, 1]]
    return multiply(multiply(left, a), shift)


def float_map(h, c, r):
    w = h[2][0] * c + h[2][1] * r + h[2][2]
    return ((h[0][0] * c + h[0][1] * r + h[0][2]) / w,
            (h[1][0] * c + h[1][1] * r + h[1][2]) / w)


def float_points(directory, k, row_words=None, marked=frozenset()):
    """Blended source point in texels of every pixel of frame k, in output order, and the
    tiles with a sample outside 0.25 to 4 per metre.

    row_words gives each row's pose words where packets and rows do not pair up in order.
    Tiles in marked take the flat plane.
    """
    config = {}
    for word in read_hex(os.path.join(directory, f"regs_f{k}.hex")):
        config[word >> 32] = word & 0xFFFFFFFF
    grid = config[frame.GRID]
    tiles_x, tiles_y = (grid & 0xFF) + 1, ((grid >> 16) & 0xFF) + 1
    seam = min(config[frame.SEAM] & 7, 4)
    intrinsics = [config[a] for a in (frame.FX, frame.FY, frame.CX, frame.CY)]
    beats = read_hex(os.path.join(directory, f"depth_f{k}.hex"))
    pose = read_hex(os.path.join(directory, f"pose_f{k}.hex"))
    if row_words is None:
        row_words = [[w & 0xFFFFFFFF for w in pose[12 * ty:12 * ty + 12]]
                     for ty in range(tiles_y)]
    if len(beats) != 16 * tiles_x * tiles_y or len(row_words) != tiles_y:
        raise ValueError("depth or pose count does not match the grid")
    points = []
    extreme = set()
    for ty in range(tiles_y):
        words = row_words[ty]
        row = []
        for tx in range(tiles_x):
            start = 16 * (ty * tiles_x + tx)
            samples = [[(beats[start + 2 * r + (c >> 2)] >> (16 * (c & 3))) & 0xFFFF
                        for c in range(8)] for r in range(8)]
            if any(d and not 1024 <= d <= 16384 for line in samples for d in line):
                extreme.add((tx, ty))
            plane = float_plane(samples, tx, ty, (tx, ty) in marked)
            row.append(float_homography(plane, words, intrinsics, tx, ty))
        weights = {1: [1.0], 2: [1.0, 0.5], 3: [1.0, 11 / 16, 5 / 16],
                   4: [1.0, 0.75, 0.5, 0.25]}.get(seam, [])
        for tx in range(tiles_x):
            for r in range(8):
                for c in range(8):
                    x, y = float_map(row[tx], c, r)
                    if c < seam and tx > 0:
                        xn, yn = float_map(row[tx - 1], c + 8, r)
                        weight = weights[c] / 2
                    elif 7 - c < seam and tx < tiles_x - 1:
                        xn, yn = float_map(row[tx + 1], c - 8, r)
                        weight = weights[7 - c] / 2
                    else:
                        xn, yn, weight = x, y, 0.0
                    points.append((x + weight * (xn - x), y + weight * (yn - y)))
    return points, extreme


def float_pixel(point, config, words, base, error_rows):
    """Pixel sampled at a source point given in texels, on the point's own 1/32 grid."""
    x, y = (round(v * 32) for v in point)
    width, height = 8 * config["tiles_x"], 8 * config["tiles_y"]
    columns = [min(max(x // 32 + i, 0), width - 1) for i in (0, 1)]
    rows = [min(max(y // 32 + i, 0), height - 1) for i in (0, 1)]
    wx, wy = (x % 32) / 32, (y % 32) / 32
    pixel = 0
    for channel in range(3):
        value = 0.0
        for j, row in enumerate(rows):
            for i, column in enumerate(columns):
                address = config["src_base"] + row * config["src_stride"] + 4 * column
                block_row = address - 4 * (column & 7)
                texel = 0 if block_row in error_rows else words[(address - base) // 4]
                weight = (wx if i else 1 - wx) * (wy if j else 1 - wy)
                value += weight * ((texel >> (8 * channel)) & 255)
        pixel |= round(value * 1027 / 256) << (20 - 10 * channel)
    return pixel


def load_frame(directory, k):
    return {"regs": [(w >> 32, w & 0xFFFFFFFF) for w in
                     read_hex(os.path.join(directory, f"regs_f{k}.hex"))],
            "depth": [(w >> 65, w >> 64 & 1, w & (2 ** 64 - 1)) for w in
                      read_hex(os.path.join(directory, f"depth_f{k}.hex"))],
            "pose": [(w >> 33, w >> 32 & 1, w & 0xFFFFFFFF) for w in
                     read_hex(os.path.join(directory, f"pose_f{k}.hex"))]}


class IdentityTest(unittest.TestCase):
    def test_identity_reproduces_source(self):
        f, image = flat_frame(4, 2, [IDENTITY] * 2)
        memory = cases.texel_memory([image])
        pixels = FrameModel(memory).run(f)["pixels"]
        expected = []
        for ty in range(2):
            for tx in range(4):
                for r in range(8):
                    for c in range(8):
                        x, y = 8 * tx + c, 8 * ty + r
                        expected.append(expand(image.words[y * image.width + x]))
        self.assertEqual(len(pixels), 512)
        self.assertEqual([p[2] for p in pixels], expected)

    def test_stream_flags(self):
        f, image = flat_frame(3, 2, [IDENTITY] * 2)
        pixels = FrameModel(cases.texel_memory([image])).run(f)["pixels"]
        self.assertEqual([i for i, p in enumerate(pixels) if p[0]], [0])
        self.assertEqual([i for i, p in enumerate(pixels) if p[1]], [191, 383])

    def test_expansion_ends(self):
        self.assertEqual(expand(0xFFFFFF), 0x3FFFFFFF)
        self.assertEqual(warp.filter_texels(*[0x00FF00FF] * 4, 13, 29), (1023 << 20) | 1023)


class SeamAndClampTest(unittest.TestCase):
    def test_weights_at_band_distances(self):
        h_own = [1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0]
        h_other = [1 << 20, 0, 64 << 10, 0, 1 << 20, 0, 0, 0]
        tile = {"h_self": h_own, "h_left": h_other, "h_right": h_other, "left": True,
                "right": True, "seam": 4}
        shifts = [warp.source_point(tile, c, 0)[0] - 32 * c for c in range(8)]
        # the left map lies 64 + 8 texels ahead at c + 8, the right one 64 - 8 at c - 8
        weights = [16, 12, 8, 4]
        expected = [weights[c] * 72 for c in range(4)] + [weights[7 - c] * 56 for c in range(4, 8)]
        self.assertEqual(shifts, expected)

    def test_no_band_at_row_ends(self):
        h_own = [1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0]
        tile = {"h_self": h_own, "h_left": None, "h_right": None, "left": False,
                "right": False, "seam": 4}
        self.assertEqual([warp.source_point(tile, c, 3) for c in range(8)],
                         [(32 * c, 96) for c in range(8)])

    def test_edge_clamp(self):
        memory = TexelMemory(0, list(range(64)))
        config = {"src_base": 0, "src_stride": 32, "tiles_x": 1, "tiles_y": 1}
        tile = {"h_self": [1 << 20, 0, -(40 << 10), 0, 1 << 20, 100 << 10, 0, 0],
                "h_left": None, "h_right": None, "left": False, "right": False, "seam": 2}
        corner = frame.warp_pixel(tile, 0, 0, config, memory)
        self.assertEqual(corner["taps"], (0, 0, 7, 7))
        self.assertEqual(corner["texels"], [56] * 4)
        far = frame.warp_pixel(tile, 7, 7, config, memory)
        self.assertEqual(far["taps"], (0, 0, 7, 7))
        tile["h_self"] = [1 << 20, 0, 3 << 10, 0, 1 << 20, 0, 0, 0]
        right = frame.warp_pixel(tile, 6, 2, config, memory)
        self.assertEqual(right["taps"], (7, 7, 2, 3))

    def test_error_row_reads_zero(self):
        memory = TexelMemory(0x100, list(range(1, 257)), error_rows=[0x100 + 64])
        config = {"src_base": 0x100, "src_stride": 64}
        self.assertEqual(memory.texel(3, 1, config), 0)
        self.assertEqual(memory.texel(8, 1, config), 17 + 8)
        self.assertEqual(memory.texel(3, 0, config), 4)
        self.assertEqual(memory.read(0x100 + 4 * 256), 0xDEAD0000 | 0x500)


class PoseRuleTest(unittest.TestCase):
    def setUp(self):
        self.poses = [((0.0, 0.01 * row, 0.0), (0.001 * row, 0.0, 0.0)) for row in range(4)]

    def rows_used(self, streams):
        port = frame.PosePort()
        used = []
        for words, rows in streams:
            port.send(frame.split_packets(words))
            used.append([port.take(y) for y in range(rows)])
        return used, port.error

    def words(self, row):
        return [w for _, _, w in cases.packet(*self.poses[row], False)]

    def test_in_order(self):
        used, error = self.rows_used([(cases.pose_stream(self.poses), 4)])
        self.assertEqual(used[0], [self.words(y) for y in range(4)])
        self.assertFalse(error)

    def test_lost_packet(self):
        used, error = self.rows_used([(cases.pose_stream(self.poses, skip={1}), 4)])
        self.assertEqual(used[0], [self.words(0), self.words(2), self.words(3), self.words(3)])
        self.assertTrue(error)

    def test_lost_packet_before_next_frame(self):
        streams = [(cases.pose_stream(self.poses, skip={2}), 4), (cases.pose_stream(self.poses), 4)]
        used, _ = self.rows_used(streams)
        self.assertEqual(used[0], [self.words(0), self.words(1), self.words(3), self.words(3)])
        self.assertEqual(used[1], [self.words(y) for y in range(4)])

    def test_extra_packet_dropped_at_row_zero(self):
        port = frame.PosePort()
        port.send(frame.split_packets(cases.pose_stream(self.poses, extra=[self.poses[2]])))
        first = [port.take(y) for y in range(4)]
        self.assertFalse(port.error)
        port.send(frame.split_packets(cases.pose_stream(self.poses[::-1])))
        second = [port.take(y) for y in range(4)]
        self.assertTrue(port.error)
        self.assertEqual(first, [self.words(y) for y in range(4)])
        self.assertEqual(second, [self.words(3 - y) for y in range(4)])

    def test_bad_packet_refused(self):
        words = cases.pose_stream(self.poses)
        with self.assertRaises(ValueError):
            frame.split_packets(words[:-1])


class FrameCountTest(unittest.TestCase):
    def setUp(self):
        self.frame, image = flat_frame(2, 1, [IDENTITY])
        self.model = FrameModel(cases.texel_memory([image]))

    def test_each_frame_counts_once(self):
        self.assertEqual([self.model.run(self.frame)["frames"] for _ in range(3)], [1, 2, 3])

    def test_core_reset_keeps_the_count(self):
        self.model.run(self.frame)
        self.model.pose.send(frame.split_packets(self.frame["pose"]))
        self.model.core_reset()
        self.assertEqual(self.model.frames, 1)
        self.assertEqual(self.model.pose.queue, [])
        self.assertEqual(self.model.registers.values[frame.CTRL], 1)
        self.assertEqual(self.model.run(self.frame)["frames"], 2)

    def test_fabric_reset_clears_the_count(self):
        self.model.run(self.frame)
        self.model.run(self.frame)
        self.model.fabric_reset()
        self.assertEqual(self.model.frames, 0)
        self.assertEqual(self.model.registers.values, frame.RESET)
        self.assertEqual(self.model.run(self.frame)["frames"], 1)

    def test_count_wraps_at_16_bits(self):
        self.model.frames = 0xFFFF
        self.assertEqual(self.model.run(self.frame)["frames"], 0)


class CaseFileTest(unittest.TestCase):
    """Reads every case back, runs the model on it and compares with double precision.

    A source point may be off by 1/16 of the tile's own scale, so a tile that the warp
    spreads over four times its size may be off by a quarter texel. Tiles beyond the
    working depth range, tiles whose homography saturates anywhere in its entries'
    sums, and the neighbours of both, are only checked bit for bit. Every pixel
    is sampled again, in floating point, at the model's source point. A tile that the
    slope limit marks is mapped through its flat plane and left out of the count of
    points that round to the same 1/32 texel, because that plane's rounding is not the
    fitted one's.
    """

    def check_case(self, name):
        directory = os.path.join(CASES, name)
        meta = read_hex(os.path.join(directory, "meta.hex"))
        self.assertEqual(len(meta), 3 + meta[2])
        memory = TexelMemory(meta[1], read_hex(os.path.join(directory, "texels.hex")), meta[3:])
        model = FrameModel(memory)
        saturated = read_hex(os.path.join(directory, "h_sat.hex"))
        self.assertEqual(len(saturated), meta[0])
        for k in range(meta[0]):
            frame_input = load_frame(directory, k)
            result = model.run(frame_input)
            config = result["config"]
            self.assertEqual(len(result["saturated_tiles"]), saturated[k], f"{name} frame {k}")
            expected = read_hex(os.path.join(directory, f"pixels_f{k}.hex"))
            self.assertEqual(len(expected), 64 * config["tiles_x"] * config["tiles_y"])
            self.assertEqual(sum(p >> 33 for p in expected), 1)
            self.assertEqual(sum(p >> 32 & 1 for p in expected), config["tiles_y"])
            self.assertEqual(result["pixels"],
                             [(p >> 33, p >> 32 & 1, p & 0xFFFFFFFF) for p in expected])

            marked = {(tx, ty) for ty, row in enumerate(cases.frame_kinds(frame_input, result))
                      for tx, (kind, _) in enumerate(row) if kind == "marked"}
            points, extreme = float_points(directory, k, result["poses"], marked)
            saturated_tiles = set(result["saturated_tiles"]) | {
                (tx, ty) for ty, row in enumerate(result["homographies"])
                for tx in range(len(row)) if cases.clipped_inside(frame_input, result, tx, ty)}
            same_point = 0
            counted = 0
            index = 0
            for ty, row in enumerate(result["homographies"]):
                for tx in range(len(row)):
                    tile = frame.tile_description(row, tx, config["seam"])
                    exact = points[index:index + 64]
                    scale = max(max(p[i] for p in exact) - min(p[i] for p in exact)
                                for i in (0, 1)) / 7
                    worst = 0.0
                    for r in range(8):
                        for c in range(8):
                            xb, yb = warp.source_point(tile, c, r)
                            x, y = points[index]
                            worst = max(worst, abs(xb / 32 - x), abs(yb / 32 - y))
                            if (tx, ty) not in marked | saturated_tiles:
                                same_point += (round(x * 32), round(y * 32)) == (xb, yb)
                                counted += 1
                            pixel = float_pixel((xb / 32, yb / 32), config, memory.words,
                                                memory.base, memory.error_rows)
                            self.assertEqual(pixel, result["pixels"][index][2])
                            index += 1
                    if not (extreme | saturated_tiles) & {(tx + i, ty) for i in (-1, 0, 1)}:
                        self.assertLess(worst, max(1.0, scale) / 16,
                                        f"{name} frame {k} tile ({tx}, {ty})")
            # Most points round to the same 1/32 texel; the rest are one step off. A
            # frame whose tiles all saturate has no such points.
            if counted:
                self.assertGreater(same_point, counted // 3, f"{name} frame {k}")

    def test_basic(self):
        self.check_case("basic")

    def test_workload(self):
        self.check_case("workload")

    def test_holes(self):
        self.check_case("holes")

    def test_seams(self):
        self.check_case("seams")

    def test_grid_limits(self):
        self.check_case("grid_limits")

    def test_footprint(self):
        self.check_case("footprint")

    def test_axi_err(self):
        self.check_case("axi_err")

    def test_pose_drop(self):
        self.check_case("pose_drop")

    def test_reset(self):
        self.check_case("reset")

    def test_booth(self):
        self.check_case("booth")

    def test_plane_limits(self):
        self.check_case("plane_limits")

    def test_base_bits(self):
        self.check_case("base_bits/reset")
        for k in range(4):
            for kind in ("depth", "pose", "pixels"):
                with open(os.path.join(CASES, "reset", f"{kind}_f{k}.hex")) as locked, \
                        open(os.path.join(CASES, "base_bits", "reset", f"{kind}_f{k}.hex")) as moved:
                    self.assertEqual(locked.read(), moved.read(), f"{kind}_f{k}")

    def test_every_base_bit_set(self):
        self.assertEqual(unset_base_bits(CASES), [])

    def test_stride_bits(self):
        self.check_case("stride_bits/reset")
        for k in range(4):
            for kind in ("depth", "pose", "pixels"):
                name = f"{kind}_f{k}.hex"
                with open(os.path.join(CASES, "reset", name)) as locked, \
                        open(os.path.join(CASES, "stride_bits", "reset", name)) as moved:
                    self.assertEqual(locked.read(), moved.read(), name)

    def test_every_stride_bit_set(self):
        self.assertEqual(unset_stride_bits(CASES), [])

    def test_stride_bits_needed(self):
        self.assertEqual(unset_stride_bits(CASES, skip="stride_bits"), [11, 12, 14, 15])

    def test_stride_bits_in_two_frames(self):
        frames = written_values(os.path.join(CASES, "stride_bits"), frame.SRC_STRIDE)
        for bit in (11, 12, 14, 15):
            self.assertGreaterEqual(sum(value >> bit & 1 for value in frames), 2, f"bit {bit}")

    def test_overlapping_images_refused(self):
        rng = random.Random(1)
        images = [cases.Image(0x1000, 0x400, 16, 8, rng), cases.Image(0x1400, 0x400, 16, 8, rng)]
        with self.assertRaises(ValueError):
            cases.texel_memory(images)

    def test_frames(self):
        self.check_case("frames/basic")

    def test_h_sat(self):
        self.check_case("h_sat")


class HomographySaturationTest(unittest.TestCase):
    """STATUS.H_SAT in the frame model: which tiles set it, and what clears it."""

    def setUp(self):
        directory = os.path.join(CASES, "h_sat")
        meta = read_hex(os.path.join(directory, "meta.hex"))
        self.memory = TexelMemory(meta[1], read_hex(os.path.join(directory, "texels.hex")))
        self.frames = [load_frame(directory, k) for k in range(meta[0])]

    def test_review_tile_saturates_its_entries(self):
        record = frame.moments(cases.plane_tile(4.0, cases.E5_SLOPES))
        words = [w for _, _, w in cases.packet((0, 0, 0), cases.E5_TRANSLATION, True)]
        centre = [round(c * 256) for c in cases.E5_CENTRE]
        row = solve.row_values(words, [frame.RESET[frame.FX], frame.RESET[frame.FY]] + centre)
        entries = []
        solve.solve_tile(record, 0, 0, row, saturated=entries)
        self.assertEqual(sorted(entries), [0, 2, 4, 5])
        flat = solve.row_values([w for _, _, w in cases.packet((0, 0, 0), (0, 0, 0), True)],
                                [frame.RESET[frame.FX], frame.RESET[frame.FY]] + centre)
        entries = []
        solve.solve_tile(record, 0, 0, flat, saturated=entries)
        self.assertEqual(entries, [])

    def test_interface_example(self):
        """The example of the interface document (section Status flags), as written: the
        engine clips h0, h2, h4 and h5 in their last multiply-adds, though the exact
        homography leaves the 24-bit range in all eight entries. The bench sends that
        pose as frame 2 of case h_sat."""
        self.assertEqual(cases.E5_SLOPES, (-0.0399, -0.0399))
        self.assertEqual(cases.E5_TRANSLATION, (-0.00467, -0.00467, -0.00535))
        self.assertEqual(cases.E5_CENTRE, (1024.0, 1024.0))
        identity = [1 << 30, 0, 0, 0, 1 << 30, 0, 0, 0, 1 << 30]
        translation = [round(v * 2 ** 24) & 0xFFFFFFFF for v in (-0.00467, -0.00467, -0.00535)]
        self.assertEqual([data for _, _, data in cases.packet((0, 0, 0), cases.E5_TRANSLATION,
                                                              True)], identity + translation)
        self.assertEqual(len(self.frames[2]["pose"]), 12)
        self.assertEqual([data for _, _, data in self.frames[2]["pose"]], identity + translation)

        intrinsics = [1500 * 256, 1500 * 256, 1024 * 256, 1024 * 256]
        row = solve.row_values(identity + translation, intrinsics)
        widths = [solve.TILE.frac(f"h{index}").const for index in range(8)]
        for slope, clipped in ((-0.0399, [0, 2, 4, 5]), (0.0399, [])):
            record = frame.moments(cases.plane_tile(4.0, (slope, slope)))
            entries = []
            solve.solve_tile(record, 0, 0, row, saturated=entries)
            self.assertEqual(sorted(entries), clipped, f"slopes {slope}")
        record = frame.moments(cases.plane_tile(4.0, (-0.0399, -0.0399)))
        exact = reference.homography(record, 0, 0, identity + translation, intrinsics)
        outside = [index for index in range(8)
                   if abs(exact[index // 3][index % 3]) * 2 ** widths[index] >= 2 ** 23]
        self.assertEqual(outside, list(range(8)))

    def test_flag_is_sticky_until_cleared(self):
        model = FrameModel(self.memory)
        seen = []
        for f in self.frames:
            result = model.run(f)
            seen.append((len(result["saturated_tiles"]), result["h_sat"]))
        self.assertEqual(seen, [(2, True), (0, True), (1, True), (0, True), (1, True)])
        model.write_status(0x7)
        self.assertTrue(model.h_sat)
        model.write_status(0x8)
        self.assertFalse(model.h_sat)
        self.assertFalse(model.run(self.frames[1])["h_sat"])

    def test_case_check_sees_a_wrong_count(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "h_sat")
            shutil.copytree(os.path.join(CASES, "h_sat"), copy)
            with open(os.path.join(copy, "h_sat.hex"), "w") as handle:
                handle.write("00000005\n00000002\n00000000\n00000000\n00000000\n00000001\n")
            with self.assertRaisesRegex(AssertionError, "h_sat frame 2"):
                CaseFileTest("test_h_sat").check_case(copy)

    def test_resets(self):
        model = FrameModel(self.memory)
        model.run(self.frames[2])
        model.core_reset()
        self.assertTrue(model.h_sat)
        model.fabric_reset()
        self.assertFalse(model.h_sat)


def written_values(root, address, skip=None):
    """Values written to a register in every frame of every case under root, leaving out
    the top-level folder skip."""
    values = []
    for folder, subfolders, names in os.walk(root):
        if folder == root and skip in subfolders:
            subfolders.remove(skip)
        for name in sorted(names):
            if name.startswith("regs_f") and name.endswith(".hex"):
                values += [line & 0xFFFFFFFF for line in read_hex(os.path.join(folder, name))
                           if line >> 32 == address]
    return values


def unset_bits(values, low, high):
    seen = 0
    for value in values:
        seen |= value
    return [bit for bit in range(low, high + 1) if not seen >> bit & 1]


def unset_base_bits(root):
    """Address bits of SRC_BASE (5 to 31) that no frame of any case under root sets."""
    return unset_bits(written_values(root, frame.SRC_BASE), 5, 31)


def unset_stride_bits(root, skip=None):
    """Bits of SRC_STRIDE (5 to 15) that no frame of any case under root sets."""
    return unset_bits(written_values(root, frame.SRC_STRIDE, skip), 5, 15)


# Slope limit

ALL_CASES = ["basic", "workload", "holes", "seams", "grid_limits", "footprint", "axi_err",
             "pose_drop", "reset", "booth", "plane_limits", "frames/basic"]


def run_case(name, limit=True):
    """Inputs and model results of every frame of a case, with the slope check or without."""
    directory = os.path.join(CASES, name)
    meta = read_hex(os.path.join(directory, "meta.hex"))
    model = FrameModel(TexelMemory(meta[1], read_hex(os.path.join(directory, "texels.hex")),
                                   meta[3:]))
    runs = []
    with contextlib.nullcontext() if limit else cases.without_limit():
        for k in range(meta[0]):
            frame_input = load_frame(directory, k)
            runs.append((frame_input, model.run(frame_input)))
    return runs


def limit_problems(runs, release):
    """Tiles where runs break the slope limit against release 1.0's results, and the count
    of marked tiles in each frame.

    An unmarked tile must have 1.0's homography, and a marked one that of its samples' mean
    alone, which is what a singular tile gets. A tile with no marked tile within its seam
    band must have 1.0's pixels too.
    """
    problems = []
    counts = []
    for k, ((frame_input, result), (_, old)) in enumerate(zip(runs, release)):
        kinds = cases.frame_kinds(frame_input, result)
        config = result["config"]
        rows = frame.split_rows(frame_input["depth"])
        counts.append(0)
        for ty, row in enumerate(result["homographies"]):
            values = solve.row_values(result["poses"][ty], config["intrinsics"])
            for tx, h in enumerate(row):
                where = f"frame {k} tile ({tx}, {ty})"
                record = frame.moments(rows[ty][tx])
                if kinds[ty][tx][0] == "marked":
                    counts[-1] += 1
                    flat = [record[0], 0, 0, 0, 0, 0, record[6], 0, 0]
                    if h != solve.solve_tile(flat, tx, ty, values):
                        problems.append(f"{where}: marked, but not the plane of its mean")
                elif h != old["homographies"][ty][tx]:
                    problems.append(f"{where}: unmarked, with a homography other than 1.0's")
                band = [tx + i for i in ((-1, 0, 1) if config["seam"] else (0,))]
                if all(kinds[ty][x][0] != "marked" for x in band if 0 <= x < len(row)):
                    start = 64 * (ty * len(row) + tx)
                    if result["pixels"][start:start + 64] != old["pixels"][start:start + 64]:
                        problems.append(f"{where}: no marked tile in reach, and pixels other "
                                        f"than 1.0's")
    return problems, counts


def family_sides(runs):
    """Which families of tiles a case has just below and just above the slope limit, from
    the samples and positions alone, and whether a marked tile lies between an empty and
    a singular one in tile order."""
    found = set()
    sequence = False
    for frame_input, result in runs:
        kinds = cases.frame_kinds(frame_input, result)
        order = []
        for ty, row in enumerate(frame.split_rows(frame_input["depth"])):
            for tx, samples in enumerate(row):
                kind, quotients = kinds[ty][tx]
                order.append(kind)
                record = frame.moments(samples)
                worst = max(quotients, key=abs)
                distance = (worst - oplist.SLOPE_LIMIT if worst >= 0
                            else -oplist.SLOPE_LIMIT - 1 - worst)
                if kind not in ("plane", "marked") or abs(distance) > cases.NEAR_LIMIT:
                    continue
                if 2 <= record[0] <= 7:
                    family = "near line"
                elif 16 <= record[0] <= 48 and record[6] >= 12 * 4096 * record[0]:
                    family = "half filled"
                elif record[0] == 64 and max(tx, ty) >= 200:
                    family = "steep and far"
                else:
                    continue
                found.add((family, "above" if kind == "marked" else "below"))
        sequence |= "empty marked singular" in " ".join(order)
    return found, sequence


class SlopeLimitTest(unittest.TestCase):
    """Every case against release 1.0, which is the same model without the slope check."""

    def test_unmarked_tiles_keep_release_1_0(self):
        for name in ALL_CASES:
            with self.subTest(case=name):
                problems, counts = limit_problems(run_case(name), run_case(name, False))
                self.assertEqual(problems, [])
                with open(os.path.join(CASES, name, "README")) as handle:
                    stated = [int(n) for n in re.findall(r"(\d+) tiles marked", handle.read())]
                self.assertEqual(stated, counts)

    def test_release_1_0_fails_the_check(self):
        release = run_case("plane_limits", False)
        problems, counts = limit_problems(release, release)
        self.assertGreater(sum(counts), 0)
        self.assertEqual(len(problems), sum(counts))

    def test_plane_limits_reaches_both_sides(self):
        found, sequence = family_sides(run_case("plane_limits"))
        self.assertEqual(found, {(family, side) for family in cases.FAMILIES
                                 for side in ("below", "above")})
        self.assertTrue(sequence)

    def test_sides_not_found_in_a_plain_case(self):
        found, sequence = family_sides(run_case("basic"))
        self.assertEqual(found, set())
        self.assertFalse(sequence)


if __name__ == "__main__":
    unittest.main()
