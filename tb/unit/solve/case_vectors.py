"""Engine bench vectors from the top-level cases, with the homographies of the reference model."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import frame, solve  # noqa: E402

CASES = ["basic", "holes", "seams", "grid_limits", "footprint"]


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    values = [int(line, 16) for line in lines[1:]]
    if len(values) != count:
        raise ValueError(f"{path}: {len(values)} lines after a count of {count}")
    return values


def pack(fields):
    """Fields as (value, width), most significant first."""
    word = 0
    for value, width in fields:
        if value < -(1 << (width - 1)) or value >= (1 << width):
            raise ValueError(f"{value} does not fit {width} bits")
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def write_file(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def case_frames(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    meta = read_hex(os.path.join(folder, "meta.hex"))
    frames = []
    for k in range(meta[0]):
        regs = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(os.path.join(folder, f"regs_f{k}.hex"))]
        depth = [(word >> 65, (word >> 64) & 1, word & ((1 << 64) - 1))
                 for word in read_hex(os.path.join(folder, f"depth_f{k}.hex"))]
        pose = [(word >> 33, (word >> 32) & 1, word & 0xFFFFFFFF)
                for word in read_hex(os.path.join(folder, f"pose_f{k}.hex"))]
        frames.append((regs, depth, pose))
    return frames


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: case_vectors.py OUTDIR")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    tiles, expect, rows, configs = [], [], [], []
    for name in CASES:
        registers = frame.Registers()
        port = frame.PosePort()
        for regs, depth, pose in case_frames(name):
            for address, data in regs:
                registers.write(address, data)
            config = registers.snapshot()
            fx, fy, cx, cy = config["intrinsics"]
            warp = pack([(config["tiles_x"] - 1, 8), (config["tiles_y"] - 1, 8), (config["seam"], 3),
                          (config["src_base"] >> 5, 27), (config["src_stride"] >> 5, 11)])
            configs.append(pack([(fx, 24), (fy, 24), (cx, 24), (cy, 24), (warp, 57)]))
            port.send(frame.split_packets(pose))
            for ty, row in enumerate(frame.split_rows(depth)):
                words = port.take(ty)
                rows.append(pack([(int(ty == 0), 4)] + [(w, 32) for w in reversed(words)]))
                row_values = solve.row_values(words, config["intrinsics"])
                for tx, samples in enumerate(row):
                    m = frame.moments(samples)
                    record = pack([(m[0], 7), (m[1], 10), (m[2], 10), (m[3], 12), (m[4], 12),
                                   (m[5], 13), (m[6], 24), (m[7], 24), (m[8], 24),
                                   (int(tx == 0 and ty == 0), 1), (int(tx == len(row) - 1), 1)])
                    tiles.append(pack([(ty, 8), (tx, 8), (record, 138)]))
                    h = solve.solve_tile(m, tx, ty, row_values)
                    expect.append(pack([(value & 0xFFFFFF, 24) for value in reversed(h)]))

    write_file(folder, "tiles.hex", tiles, 39)
    write_file(folder, "expect.hex", expect, 48)
    write_file(folder, "rows.hex", rows, 97)
    write_file(folder, "frames.hex", configs, 39)
    print(f"{len(tiles)} tiles in {len(rows)} rows of {len(configs)} frames written to {folder}")


if __name__ == "__main__":
    main()
