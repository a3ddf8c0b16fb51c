"""Vectors for the warp lane's unit benches, from the reference model's arithmetic.

python3 tb/unit/warp/warp_vectors.py OUT_DIR [SEED]

Writes OUT_DIR/counts.hex, tiles.hex and pixels.hex for rpu_warp_tb, and recip.hex (a
count, then {W, y1} a line) for rpu_warp_recip_tb. The mapping is the model's; the blend, clamp and filter follow the
specification, section Warp lane.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model.fixed import to_signed, warp_recip  # noqa: E402
from model.warp import filter_texels, source_point, taps  # noqa: E402

TILE_DESC_BITS = 654
PIXEL_LINE_BITS = 208


def texel(x, y):
    value = (x * 2654435761 ^ y * 40503 ^ x * y * 97) & 0xFFFFFFFF
    return ((value * 2246822519) ^ (value >> 13)) & 0xFFFFFFFF


def homography(rng, tx, ty, style):
    if style == "random":
        return [to_signed(rng.getrandbits(24), 24) for _ in range(8)]
    if style == "extreme":
        return [rng.choice([-(1 << 23), (1 << 23) - 1, 0, to_signed(rng.getrandbits(24), 24)])
                for _ in range(8)]
    # about one to one, shifted by up to 12 pixels, with a little perspective
    h = [rng.uniform(0.9, 1.1) * (1 << 20), rng.uniform(-0.1, 0.1) * (1 << 20),
         (8 * tx + rng.uniform(-12, 12)) * 1024, rng.uniform(-0.1, 0.1) * (1 << 20),
         rng.uniform(0.9, 1.1) * (1 << 20), (8 * ty + rng.uniform(-12, 12)) * 1024,
         rng.randint(-(1 << 20), 1 << 20), rng.randint(-(1 << 20), 1 << 20)]
    return [to_signed(int(v), 24) for v in h]


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_h(h):
    return pack([(entry, 24) for entry in reversed(h)])


def tile_pixels(desc):
    """Expected request, taps and pixel of each of a tile's 64 pixels."""
    width = 8 * (desc["tiles_x_m1"] + 1)
    height = 8 * (desc["tiles_y_m1"] + 1)
    lines = []
    for index in range(64):
        r, c = divmod(index, 8)
        x0, x1, y0, y1, fx, fy = taps(*source_point(desc, c, r), width, height)
        quad = [texel(x0, y0), texel(x1, y0), texel(x0, y1), texel(x1, y1)]
        tuser = int(desc["first_of_frame"] and index == 0)
        tlast = int(desc["last_of_row"] and index == 63)
        request = pack([(x0, 11), (x1, 11), (y0, 11), (y1, 11), (desc["frame_parity"], 1)])
        lines.append(pack([(request, 45)] + [(t, 32) for t in reversed(quad)]
                          + [(tuser, 1), (tlast, 1), (filter_texels(*quad, fx, fy), 32)]))
    return lines


def frame_tiles(rng, frame, tiles_x_m1, tiles_y_m1, seam, style):
    grid = [[homography(rng, tx, ty, style) for tx in range(tiles_x_m1 + 1)]
            for ty in range(tiles_y_m1 + 1)]
    junk = [to_signed(rng.getrandbits(24), 24) for _ in range(8)]
    for ty in range(tiles_y_m1 + 1):
        for tx in range(tiles_x_m1 + 1):
            yield {
                "h_self": grid[ty][tx],
                "h_left": grid[ty][tx - 1] if tx > 0 else junk,
                "h_right": grid[ty][tx + 1] if tx < tiles_x_m1 else junk,
                "left": int(tx > 0),
                "right": int(tx < tiles_x_m1),
                "tx": tx,
                "ty": ty,
                "first_of_frame": int(tx == 0 and ty == 0),
                "last_of_row": int(tx == tiles_x_m1),
                "frame_parity": frame & 1,
                "tiles_x_m1": tiles_x_m1,
                "tiles_y_m1": tiles_y_m1,
                "seam": seam,
                "src_base": rng.getrandbits(27),
                "src_stride": rng.getrandbits(11),
            }


def desc_word(d):
    return pack([(pack_h(d["h_self"]), 192), (pack_h(d["h_left"]), 192), (pack_h(d["h_right"]), 192),
                 (d["left"], 1), (d["right"], 1), (d["tx"], 8), (d["ty"], 8),
                 (d["first_of_frame"], 1), (d["last_of_row"], 1), (d["frame_parity"], 1),
                 (d["tiles_x_m1"], 8), (d["tiles_y_m1"], 8), (d["seam"], 3), (d["src_base"], 27),
                 (d["src_stride"], 11)])


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.writelines(f"{value:0{digits}x}\n" for value in values)


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    os.makedirs(out, exist_ok=True)

    # Every seam width, small grids of near, random and extreme homographies, then one
    # frame of 256 x 1 tiles, whose large coordinates show small errors in y1.
    frames = [(rng.randint(0, 4), rng.randint(0, 2), f % 5, ["near", "near", "random", "extreme"][f % 4])
              for f in range(10)]
    frames.append((255, 0, 4, "near"))
    descs = []
    for frame, (tiles_x_m1, tiles_y_m1, seam, style) in enumerate(frames):
        descs.extend(frame_tiles(rng, frame, tiles_x_m1, tiles_y_m1, seam, style))
    pixels = [line for d in descs for line in tile_pixels(d)]
    write_hex(os.path.join(out, "tiles.hex"), [desc_word(d) for d in descs], TILE_DESC_BITS)
    write_hex(os.path.join(out, "pixels.hex"), pixels, PIXEL_LINE_BITS)
    write_hex(os.path.join(out, "counts.hex"), [len(descs), len(frames)], 32)

    # W over its whole range: both ends, every seed interval's edges, and random values
    low, high = (1 << 30) - (1 << 28) + 1, (1 << 30) + (1 << 28) - 1
    ws = [low, high]
    for index in range(128):
        edge = 3 * (1 << 28) + index * (1 << 22)
        ws.extend(w for w in (edge - 1, edge, edge + 1) if low <= w <= high)
    ws.extend(rng.randint(low, high) for _ in range(60000))
    write_hex(os.path.join(out, "recip.hex"), [len(ws)] + [(w << 24) | warp_recip(w) for w in ws], 56)
    print(f"{out}: {len(descs)} tiles, {len(frames)} frames, {len(ws)} reciprocals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
