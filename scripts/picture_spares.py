"""Picture of where the spare cells stand: standard cells in grey by density,
macros in blue, spare groups in a colour by place, from a routed DEF.

python3 scripts/picture_spares.py DEF LEF... OUT.png
"""

import re
import struct
import sys
import zlib

SCALE = 4  # pixels per um

# spare places, by the prefix that the spares stage gives their names
COLOURS = [
    (220, 30, 30), (240, 140, 0), (200, 0, 160), (0, 150, 0), (0, 160, 200),
    (140, 90, 0), (120, 0, 220), (0, 90, 90), (230, 200, 0), (60, 60, 60),
    (255, 100, 160), (120, 200, 40), (0, 0, 0), (170, 40, 40), (0, 200, 150),
    (100, 130, 255), (190, 160, 110),
]


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, cells = 1000, None, []
    in_components = False
    place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = place.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, lef_files, out_path = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    sizes = macro_sizes(lef_files)
    die, cells = read_def(def_path)
    if die is None or not cells:
        sys.exit("picture: no die area or no placed cells in " + def_path)
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1

    density = [[0.0] * width for _ in range(height)]
    spares = {}
    macros = []
    for name, master, x, y, orient in cells:
        size = sizes.get(master)
        if size is None:
            sys.exit(f"picture: no size for {master}")
        if size[0] * size[1] > 100.0:
            macros.append((x, y, size))
            continue
        if name.startswith("spare_"):
            place = re.match(r"spare_(.+)_\d+_[A-Za-z0-9]+_\d+$", name).group(1)
            spares.setdefault(place, []).append((x, y, size))
            continue
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        if 0 <= row < height and 0 <= column < width:
            density[row][column] += size[0] * size[1]

    peak = max(max(row) for row in density) or 1.0
    pixels = []
    for row in density:
        line = []
        for value in row:
            grey = 255 - int(150 * min(1.0, value / peak * 3))
            line += [grey, grey, grey]
        pixels.append(line)

    def fill(x, y, size, colour, grow=0):
        x0, x1 = int(x * SCALE) - grow, int((x + size[0]) * SCALE) + grow
        y0, y1 = int(y * SCALE) - grow, int((y + size[1]) * SCALE) + grow
        for row in range(max(0, height - 1 - y1), min(height, height - y0)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                pixels[row][3 * column:3 * column + 3] = colour

    for x, y, size in macros:
        fill(x, y, size, (60, 80, 170))
    for index, place in enumerate(sorted(spares)):
        for x, y, size in spares[place]:
            fill(x, y, size, COLOURS[index % len(COLOURS)], grow=1)
    write_png(out_path, width, height, pixels)
    print(f"picture: {sum(len(group) for group in spares.values())} spare cells of "
          f"{len(spares)} places, {len(macros)} macros, to {out_path}")


main()
