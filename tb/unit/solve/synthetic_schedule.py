"""Hand-made three-stage solve schedule, with engine bench vectors from the model's simulator."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import ucode  # noqa: E402
from model.fixed import rne, sat, to_signed  # noqa: E402
from model.isim import Engine, run_rows  # noqa: E402

PIPES = 2
II = 12
STAGES = 3
CONSTANTS = [0x100000, 0x7ff001, 0x800010, 0x000003]
COMMAND = "python3 tb/unit/solve/synthetic_schedule.py"


class Builder:
    def __init__(self, length, stages):
        self.length = length
        self.stages = stages
        self.words = [ucode.Word() for _ in range(length)]
        self.reads = {}

    def at(self, t):
        return self.words[t % self.length]

    def stage(self, t):
        return t // self.length if self.stages else 0

    def read(self, t, register):
        ports = self.reads.setdefault(t % self.length, [])
        if register not in ports:
            if len(ports) == 4:
                raise ValueError(f"cycle {t}: no read port left")
            ports.append(register)
            word = self.at(t)
            word["rd_en"][len(ports) - 1] = 1
            word["rd_addr"][len(ports) - 1] = register
        return ports.index(register)

    def write(self, t, register, source, index=0):
        word = self.at(t)
        port = 0 if not word["wr_en"][0] else 1
        if word["wr_en"][port]:
            raise ValueError(f"cycle {t}: no write port left")
        word["wr_en"][port] = 1
        word["wr_addr"][port] = register
        word["wr_src"][port] = source
        word["wr_in"][port] = index
        word["wr_stage"][port] = self.stage(t)

    def operand(self, t, value):
        kind, item = value
        return self.read(t, item) if kind == "r" else item

    def mac(self, t, pipe, a, b, c=0, shift=0, neg=0, dyn=None, pred=0):
        word = self.at(t)
        if word["mac_en"][pipe]:
            raise ValueError(f"cycle {t}: pipe {pipe} busy")
        word["mac_en"][pipe] = 1
        word["a_sel"][pipe] = self.operand(t, a)
        word["b_sel"][pipe] = self.operand(t, b)
        word["c_sel"][pipe] = c
        word["shift"][pipe] = shift
        word["neg"][pipe] = neg
        if dyn is not None:
            word["dyn"][pipe] = 1
            word["slot"][pipe] = dyn
        if pred:
            word["pred"][pipe] = pred[0]
            word["slot"][pipe] = pred[1]

    def recip(self, t, source, slot):
        word = self.at(t)
        if word["rcp_en"][0]:
            raise ValueError(f"cycle {t}: reciprocal busy")
        word["rcp_en"][0] = 1
        word["rcp_src"][0] = self.operand(t, source)
        word["rcp_slot"][0] = slot
        word["rcp_stage"][0] = self.stage(t + 6)

    def capture(self, t, index, source):
        word = self.at(t)
        if word["out_en"][0]:
            raise ValueError(f"cycle {t}: capture busy")
        word["out_en"][0] = 1
        word["out_idx"][0] = index
        word["out_src"][0] = source
        word["out_stage"][0] = self.stage(t)


P0, P1, RCP = 4, 5, 7
IN, RESULT, RECIP = ucode.WR_INPUT, ucode.WR_PIPE, ucode.WR_RECIP


def setup_program():
    s = Builder(18, 0)
    s.write(0, 16, IN, 12)
    s.write(0, 17, IN, 16)
    s.write(1, 18, IN, 24)
    s.write(1, 19, IN, 27)
    s.write(2, 20, IN, 28)
    s.write(2, 21, IN, 21)
    s.recip(3, ("r", 18), 0)
    s.mac(4, 0, ("r", 16), ("r", 17), shift=20)
    s.write(9, 22, RECIP)
    s.write(10, 23, RESULT + 0)
    s.mac(10, 1, ("s", P0), ("r", 19), shift=8, dyn=0)
    s.mac(11, 0, ("r", 22), ("r", 21), shift=40, neg=1)
    s.write(16, 24, RESULT + 1)
    s.write(17, 25, RESULT + 0)
    return s.words


def loop_program():
    b = Builder(II, STAGES)
    b.write(0, 0, IN, 0)
    b.write(0, 1, IN, 6)
    b.write(1, 2, IN, 10)
    b.write(1, 3, IN, 1)
    b.write(2, 6, IN, 11)
    b.write(2, 7, IN, 8)
    b.recip(2, ("r", 0), 1)
    b.mac(3, 0, ("r", 1), ("r", 2))
    b.mac(5, 1, ("r", 3), ("r", 23), shift=4, neg=1)
    b.write(8, 4, RECIP)
    b.mac(8, 1, ("s", RCP), ("r", 1), shift=20)
    b.capture(9, 0, P0)
    b.write(9, 5, RESULT + 0)
    b.mac(10, 0, ("r", 5), ("r", 24), shift=4, neg=1)
    b.capture(11, 1, P1)
    b.mac(13, 1, ("r", 4), ("r", 6), shift=30, dyn=1, pred=(1, 1))
    b.capture(14, 2, P1)
    b.mac(14, 0, ("r", 7), ("r", 7), shift=1)
    b.capture(16, 3, P0)
    b.recip(16, ("s", P0), 2)
    b.capture(19, 4, P1)
    b.mac(19, 0, ("s", P1), ("r", 5), c=P1, shift=16)
    b.capture(20, 5, P0)
    b.write(20, 8, RESULT + 0)
    b.write(22, 9, RECIP)
    b.mac(23, 1, ("r", 9), ("r", 25), shift=26, dyn=2, pred=(2, 2))
    b.capture(25, 6, P0)
    b.mac(27, 1, ("r", 8), ("r", 25), shift=12)
    b.capture(29, 7, P1)
    return b.words


def pack(values):
    """Fields as (value, width), most significant first."""
    word = 0
    for value, width in values:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def moments(rng, tx, ty):
    if rng.random() < 0.15:
        return [0] * 9
    points = [(c, r) for r in range(8) for c in range(8) if rng.random() < 0.7]
    if not points:
        points = [(3, 4)]
    a, b, g = rng.uniform(0.3, 3.0), rng.uniform(-0.05, 0.05), rng.uniform(-0.05, 0.05)
    m = [0] * 9
    for c, r in points:
        u, v = 2 * c - 7, 2 * r - 7
        d = max(1, min(65535, int((a + b * u + g * v) * 4096)))
        for k, term in enumerate([1, u, v, u * u, v * v, u * v, d, u * d, v * d]):
            m[k] += term
    return m


def write_file(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synthetic_schedule.py OUTDIR")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    program = ucode.Program(PIPES, II, STAGES, loop_program(), setup_program(), CONSTANTS)
    with open(os.path.join(folder, "rpu_solve_ucode_pkg.sv"), "w") as handle:
        handle.write(ucode.package_text({PIPES: program}, COMMAND))
    with open(os.path.join(folder, "rpu_solve_ucode.sv"), "w") as handle:
        handle.write(ucode.rom_text({PIPES: program}, COMMAND))

    rng = random.Random(11)
    grids = [(5, 3), (3, 2), (4, 3), (1, 1), (6, 1), (2, 4)]
    tiles, expect, rows, frames = [], [], [], []
    for frame, (width, height) in enumerate(grids):
        fx, fy = rng.randint(1000, 2000) << 8, rng.randint(1000, 2000) << 8
        cx, cy = rng.randint(-2000, 2000) << 4, rng.randint(-2000, 2000) << 4
        warp = rng.getrandbits(57)
        frames.append(pack([(fx, 24), (fy, 24), (cx, 24), (cy, 24), (warp, 57)]))
        intrinsics = [to_signed(fx, 24), to_signed(fy, 24), to_signed(cx & 0xFFFFFF, 24),
                      to_signed(cy & 0xFFFFFF, 24)]
        shared = [rng.getrandbits(32) for _ in range(12)]
        for y in range(height):
            words = shared if frame == 2 else [rng.getrandbits(32) for _ in range(12)]
            rows.append(pack([(int(y == 0), 4)] + [(w, 32) for w in reversed(words)]))
            row_inputs = [sat(rne(to_signed(w, 32), 8)) for w in words] + intrinsics
            row_tiles = []
            for x in range(width):
                m = moments(rng, x, y)
                first, last = int(x == 0 and y == 0), int(x == width - 1)
                record = pack([(m[0], 7), (m[1], 10), (m[2], 10), (m[3], 12), (m[4], 12),
                               (m[5], 13), (m[6], 24), (m[7], 24), (m[8], 24), (first, 1),
                               (last, 1)])
                tiles.append(pack([(y, 8), (x, 8), (record, 138)]))
                row_tiles.append(m + [0, x, y])
            engine = Engine(PIPES, program.loop, program.setup, II, STAGES, CONSTANTS)
            for h in run_rows(engine, [(row_inputs, row_tiles)]):
                expect.append(pack([(value, 24) for value in reversed(h)]))

    write_file(folder, "tiles.hex", tiles, 39)
    write_file(folder, "expect.hex", expect, 48)
    write_file(folder, "rows.hex", rows, 97)
    write_file(folder, "frames.hex", frames, 39)
    print(f"{len(tiles)} tiles in {len(rows)} rows written to {folder}")


if __name__ == "__main__":
    main()
