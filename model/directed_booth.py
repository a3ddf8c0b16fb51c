"""Writes tests/cases/booth, a frame whose solve operands reach pipe 1's top Booth digit -1."""

import contextlib
import math
import os
import random
import sys

from . import fixed, frame, isim, solve, ucode
from .cases import CASES, Image, Scene, make_frame, row_poses, write_case

COMMAND = "python3 -m model.directed_booth"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "rpu_solve_ucode_pkg.sv")
ROM = os.path.join(ROOT, "rtl", "rpu_solve_ucode.sv")

PIPES = 2
PIPE = 1
TILES_X, TILES_Y = 4, 2
SEEDS = 400


def top_digit_is_minus_one(b):
    return (b & 0xFFFFFF) >> 21 == 0b101


def faulty_product(a, b):
    """a b with the top digit's magnitude taken as a | 2a, modulo 2^48 as the pipe keeps it."""
    magnitude = (a | (a << 1)) & 0x1FFFFFF
    if magnitude >> 24:
        magnitude -= 1 << 25
    product = a * b + (a - magnitude) * 4 ** 11
    return ((product + (1 << 47)) % (1 << 48)) - (1 << 47)


class PipeEngine(isim.Engine):
    """The simulator, remembering which pipe issues each multiply-add of a cycle."""

    def step(self, word, setup, tile_stage, row_inputs=None):
        self.issuing = [p for p in range(3) if word["mac_en"][p]]
        return super().step(word, setup, tile_stage, row_inputs)


@contextlib.contextmanager
def pipe_multiplier(engine, faulty, hits):
    """Runs engine with pipe PIPE's multiplier faulty or not, counting its operands that reach the digit."""
    original = isim.mac

    def mac(a, b, c, shift, neg=False, exponent=0, suppress=False):
        pipe = engine.issuing.pop(0)
        if pipe != PIPE or not top_digit_is_minus_one(b):
            return original(a, b, c, shift, neg, exponent, suppress)
        if not suppress and a not in (0, -1):
            hits.append((a, b))
        if not faulty or suppress:
            return original(a, b, c, shift, neg, exponent, suppress)
        product = fixed.rne(faulty_product(a, b), max(0, shift - exponent))
        return fixed.sat(c - product if neg else c + product)

    isim.mac = mac
    try:
        yield
    finally:
        isim.mac = original


def run_microcode(program, frame_input, config, faulty):
    rows = frame.split_rows(frame_input["depth"])
    packets = frame.split_packets(frame_input["pose"])
    intrinsics = [fixed.to_signed(v, 24) for v in config["intrinsics"]]
    stimulus = []
    for ty, row in enumerate(rows):
        inputs = solve.narrow_pose(packets[ty]["words"]) + intrinsics
        stimulus.append((inputs, [frame.moments(samples) + [0, tx, ty]
                                  for tx, samples in enumerate(row)]))
    engine = PipeEngine(program.pipes, program.loop, program.setup, program.ii,
                        program.stages, program.constants)
    hits = []
    with pipe_multiplier(engine, faulty, hits):
        flat = isim.run_rows(engine, stimulus)
    return [flat[y * len(rows[0]):(y + 1) * len(rows[0])] for y in range(len(rows))], hits


def steep_tile(rng):
    """Sample function of a tile-local plane that may be steep, far, near or sparse."""
    rho = math.exp(rng.uniform(math.log(0.05), math.log(15)))
    steepness = rng.choice([0.001, 0.01, 0.1, 0.5, 1.0])
    slope = [rng.uniform(-1, 1) * rho * steepness for _ in range(2)]
    holes = rng.choice([0.0, 0.1, 0.5, 0.9])
    kept = {(c, r) for c in range(8) for r in range(8) if rng.random() >= holes}

    def sample(c, r):
        if (c, r) not in kept:
            return 0
        value = rho + slope[0] * (c - 3.5) + slope[1] * (r - 3.5)
        return max(1, min(65535, round(value * 4096)))
    return sample


def candidate(seed):
    rng = random.Random(seed)
    image = Image(0x00900000, 0x100, 8 * TILES_X, 8 * TILES_Y, rng)
    tiles = [steep_tile(rng) for _ in range(TILES_X * TILES_Y)]
    scene = Scene(4.0 * TILES_X, 4.0 * TILES_Y, (1.0, 0.0, 0.0))
    angles = [rng.uniform(-1, 1) for _ in range(3)]
    translation = [rng.uniform(-0.005, 0.005) for _ in range(3)]
    poses = row_poses(TILES_Y, angles, translation, (0.01, -0.01, 0.0), (0.0001, 0.0, 0.0))
    frame_input = make_frame(
        TILES_X, TILES_Y, image, scene, poses,
        sample=lambda x, y: tiles[(y >> 3) * TILES_X + (x >> 3)](x & 7, y & 7),
        note=f"Steep, far, near and sparse tiles from seed {seed}.")
    return frame_input, image


def main():
    # The top digit is -1 for multipliers from -0.75 to -0.5 of full scale, which no other
    # case gives pipe 1. We keep the first seed that reaches it and whose pixels change
    # when that digit's partial product is wrong.
    program = ucode.read_generated(PACKAGE, ROM)[PIPES]
    for seed in range(SEEDS):
        frame_input, image = candidate(seed)
        memory = frame.TexelMemory(image.base, image.words)
        model = frame.FrameModel(memory)
        result = model.run(frame_input)
        exact, hits = run_microcode(program, frame_input, result["config"], faulty=False)
        if exact != result["homographies"]:
            raise SystemExit(f"seed {seed}: the committed microcode disagrees with the operation list")
        if not hits:
            continue
        wrong, _ = run_microcode(program, frame_input, result["config"], faulty=True)
        pixels = frame.warp_frame(wrong, result["config"], memory)
        changed = sum(1 for seen, want in zip(pixels, result["pixels"]) if seen != want)
        if changed == 0:
            continue
        write_case("booth", "", [frame_input], [image])
        lines = [f"Generated by {COMMAND}.",
                 "One frame of steep, far, near and sparse tiles whose solve operands reach "
                 "the top Booth digit -1 in pipe 1.",
                 f"Seed {seed} of the search, with the microcode for {PIPES} pipes: "
                 f"{len(hits)} multiply-adds of pipe 1 have such an operand, and a wrong "
                 f"partial product for that digit changes {changed} of {len(pixels)} pixels.",
                 f"frame 0: {TILES_X} x {TILES_Y} tiles, seam 2, {TILES_Y} pose packets."]
        with open(os.path.join(CASES, "booth", "README"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"seed {seed}: {len(hits)} operands reach the digit, {changed} pixels change")
        return 0
    raise SystemExit(f"no seed below {SEEDS} reaches the top Booth digit -1 in pipe {PIPE}")


if __name__ == "__main__":
    sys.exit(main())
