"""Writes the microcode package, the schedule ROM, the seed tables and the schedule document."""

import os
import random
import sys

from . import frame, isim, report, schedule, solve, ucode
from .solve import INPUT_WORDS, ROW_FRACS, ROW_SOURCES, SETUP, TILE

COMMAND = "python3 -m model.generate"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Row values sit in the top registers for the whole row.
ROW_REGISTERS = {name: schedule.REGISTERS - len(ROW_FRACS) + index
                 for index, name in enumerate(ROW_FRACS)}

# Pipe count: (II, seed, iterations) of the loop search and (seed, iterations) of the
# setup search. The search is deterministic for these, and they are the first that
# fitted at the lowest II tried.
LOOP_CHOICES = {1: (87, 0, 60000), 2: (47, 4, 100000), 3: (44, 0, 100000)}
SETUP_CHOICES = {1: (2, 40000), 2: (1, 40000), 3: (1, 40000)}


class Result:
    def __init__(self, pipes, loop, setup):
        self.pipes = pipes
        self.loop = loop
        self.setup = setup
        self.ii = loop.ii
        self.stages = loop.events() // loop.ii + 1
        self.program = ucode.Program(pipes, self.ii, self.stages,
                                     schedule.encode(loop, INPUT_WORDS),
                                     schedule.encode(setup, INPUT_WORDS),
                                     solve.CONST_WORDS)

    def row_cycles(self, tiles_x):
        return (tiles_x + self.stages - 1) * self.ii + len(self.program.setup)


def build(pipes):
    ii, seed, iterations = LOOP_CHOICES[pipes]
    loop = schedule.build_loop(TILE, pipes, ii, ROW_REGISTERS, seed, iterations)
    setup = schedule.build_setup(SETUP, pipes, ROW_REGISTERS, ROW_SOURCES, *SETUP_CHOICES[pipes])
    result = Result(pipes, loop, setup)
    check(result.program)
    return result


def check(program):
    """Runs the words on random rows and refuses them unless they give the list's bits."""
    rng = random.Random(program.pipes)
    rows, expected = [], []
    for _ in range(3):
        pose = [rng.getrandbits(32) for _ in range(12)]
        for k in range(9):
            pose[k] = round(((1 << 30) if k % 4 == 0 else 0) + rng.uniform(-1, 1) * (1 << 25))
        pose[9:] = [round(rng.uniform(-1, 1) * (1 << 17)) for _ in range(3)]
        pose = [w & 0xFFFFFFFF for w in pose]
        intrinsics = [round(rng.uniform(1400, 1600) * 256), round(rng.uniform(1400, 1600) * 256),
                      round(rng.uniform(900, 1100) * 256), round(rng.uniform(900, 1100) * 256)]
        row = solve.row_values(pose, intrinsics)
        tiles = []
        for _ in range(7):
            samples = [[rng.choice([0, rng.randrange(2000, 9000)]) for _ in range(8)]
                       for _ in range(8)]
            record = frame.moments(samples)
            tx, ty = rng.randrange(256), rng.randrange(256)
            tiles.append(record + [0, tx, ty])
            expected.append(solve.solve_tile(record, tx, ty, row))
        rows.append((solve.narrow_pose(pose) + intrinsics, tiles))
    engine = isim.Engine(program.pipes, program.loop, program.setup, program.ii,
                         program.stages, program.constants)
    if isim.run_rows(engine, rows, bubbles=lambda k: rng.random() < 0.3) != expected:
        raise schedule.ScheduleError(f"{program.pipes} pipes: the words disagree with the list")


def write(path, text):
    with open(os.path.join(ROOT, path), "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


def main():
    results = {pipes: build(pipes) for pipes in sorted(LOOP_CHOICES)}
    programs = {pipes: result.program for pipes, result in results.items()}
    write("rtl/rpu_solve_ucode_pkg.sv", ucode.package_text(programs, COMMAND))
    write("rtl/rpu_solve_ucode.sv", ucode.rom_text(programs, COMMAND))
    write("rtl/rpu_recip_seed.sv", ucode.recip_seed_text(COMMAND))
    write("rtl/rpu_warp_seed.sv", ucode.warp_seed_text(COMMAND))
    write("doc/solve_schedule.rst", report.schedule_document(results, COMMAND))
    return 0


if __name__ == "__main__":
    sys.exit(main())
