"""Frame model: the expected pixel stream from registers, depth, pose packets and texel memory."""

from . import solve, warp

CTRL = 0x004
GRID = 0x00C
SEAM = 0x010
FX = 0x014
FY = 0x018
CX = 0x01C
CY = 0x020
SRC_BASE = 0x024
SRC_STRIDE = 0x028

RESET = {CTRL: 0, GRID: (255 << 16) | 255, SEAM: 2, FX: 0x05DC00, FY: 0x05DC00,
         CX: 0x040000, CY: 0x040000, SRC_BASE: 0, SRC_STRIDE: 0x2000}
MASKS = {CTRL: 0x1, GRID: 0x00FF00FF, SEAM: 0x7, FX: 0xFFFFFF, FY: 0xFFFFFF, CX: 0xFFFFFF,
         CY: 0xFFFFFF, SRC_BASE: 0xFFFFFFE0, SRC_STRIDE: 0xFFE0}

class Registers:
    def __init__(self):
        self.values = dict(RESET)

    def write(self, address, data):
        if address not in MASKS:
            return
        value = data & MASKS[address]
        if address == SEAM:
            value = min(value, 4)
        self.values[address] = value

    def snapshot(self):
        v = self.values
        return {"enable": v[CTRL] & 1,
                "tiles_x": (v[GRID] & 0xFF) + 1, "tiles_y": ((v[GRID] >> 16) & 0xFF) + 1,
                "seam": v[SEAM], "intrinsics": [v[FX], v[FY], v[CX], v[CY]],
                "src_base": v[SRC_BASE], "src_stride": v[SRC_STRIDE]}


def fill_word(address):
    return 0xDEAD0000 | (address & 0xFFFF)


class TexelMemory:
    """Texel words from a base byte address, and the block rows whose bursts fail."""

    def __init__(self, base, words, error_rows=()):
        self.base = base
        self.words = words
        self.error_rows = set(error_rows)

    def read(self, address):
        index = (address - self.base) >> 2
        if 0 <= index < len(self.words):
            return self.words[index]
        return fill_word(address)

    def texel(self, x, y, config):
        row = config["src_base"] + y * config["src_stride"]
        if row + 32 * (x >> 3) in self.error_rows:
            return 0
        return self.read(row + 4 * x)


# Depth and moments

def tile_samples(beats):
    samples = [[0] * 8 for _ in range(8)]
    for j, data in enumerate(beats):
        for k in range(4):
            samples[j >> 1][4 * (j & 1) + k] = (data >> (16 * k)) & 0xFFFF
    return samples


def moments(samples):
    n = su = sv = suu = svv = suv = sd = sud = svd = 0
    for r in range(8):
        v = 2 * r - 7
        for c in range(8):
            d = samples[r][c]
            if d == 0:
                continue
            u = 2 * c - 7
            n += 1
            su += u
            sv += v
            suu += u * u
            svv += v * v
            suv += u * v
            sd += d
            sud += u * d
            svd += v * d
    return [n, su, sv, suu, svv, suv, sd, sud, svd]


def split_rows(depth):
    """Tile rows of a frame's depth beats, each a list of 8 x 8 sample arrays."""
    if not depth or len(depth) % 16:
        raise ValueError("depth stream is not a whole number of tiles")
    if not depth[0][0] or any(user for user, _, _ in depth[1:]):
        raise ValueError("depth_tuser must be on the first beat of the frame only")
    rows = [[]]
    for start in range(0, len(depth), 16):
        beats = depth[start:start + 16]
        if any(last for _, last, _ in beats[:-1]):
            raise ValueError("depth_tlast before a tile's last beat")
        rows[-1].append(tile_samples([data for _, _, data in beats]))
        if beats[-1][1]:
            rows.append([])
    if rows[-1]:
        raise ValueError("frame ends inside a tile row")
    return rows[:-1]


# Pose packets

def split_packets(words):
    if len(words) % 12:
        raise ValueError("pose stream is not a whole number of packets")
    packets = []
    for start in range(0, len(words), 12):
        packet = words[start:start + 12]
        if [last for _, last, _ in packet] != [0] * 11 + [1]:
            raise ValueError("pose_last is not on the twelfth word")
        if any(user for user, _, _ in packet[1:]):
            raise ValueError("pose_user after a packet's first word")
        packets.append({"user": packet[0][0], "words": [data for _, _, data in packet]})
    return packets


class PosePort:
    """Packets in send order, matched to rows as the engine asks for them.

    An empty queue at a row other than 0 stands for a packet that never comes, which the
    engine gives up on after 65,536 cycles by reusing the previous row's pose.
    """

    def __init__(self):
        self.queue = []
        self.previous = None
        self.error = False

    def send(self, packets):
        self.queue.extend(packets)

    def take(self, row):
        if row == 0:
            while self.queue and not self.queue[0]["user"]:
                self.queue.pop(0)
                self.error = True
            if not self.queue:
                raise ValueError("no pose_user packet for row 0")
            self.previous = self.queue.pop(0)["words"]
            return self.previous
        if not self.queue or self.queue[0]["user"]:
            self.error = True
            return self.previous
        self.previous = self.queue.pop(0)["words"]
        return self.previous


# Solve

def solve_frame(rows, config, pose, saturated=None):
    """Homographies of every tile, by row, and the pose words each row used.

    saturated, when given, receives (tx, ty) of every tile with a saturated entry.
    """
    if len(rows) != config["tiles_y"] or any(len(row) != config["tiles_x"] for row in rows):
        raise ValueError("depth does not match the grid registers")
    homographies = []
    used = []
    for ty, row in enumerate(rows):
        words = pose.take(ty)
        used.append(words)
        row_values = solve.row_values(words, config["intrinsics"])
        homographies.append([])
        for tx, samples in enumerate(row):
            entries = []
            homographies[-1].append(solve.solve_tile(moments(samples), tx, ty, row_values,
                                                     saturated=entries))
            if entries and saturated is not None:
                saturated.append((tx, ty))
    return homographies, used


# Warp

def tile_description(row, tx, seam):
    left = tx > 0
    right = tx < len(row) - 1
    return {"h_self": row[tx], "h_left": row[tx - 1] if left else None,
            "h_right": row[tx + 1] if right else None, "left": left, "right": right,
            "seam": seam}


def warp_pixel(tile, c, r, config, memory):
    """Source point, taps, texels and packed pixel of pixel (c, r) of a tile."""
    xb, yb = warp.source_point(tile, c, r)
    width, height = 8 * config["tiles_x"], 8 * config["tiles_y"]
    x0, x1, y0, y1, fx, fy = warp.taps(xb, yb, width, height)
    texels = [memory.texel(x0, y0, config), memory.texel(x1, y0, config),
              memory.texel(x0, y1, config), memory.texel(x1, y1, config)]
    return {"xb": xb, "yb": yb, "taps": (x0, x1, y0, y1), "fx": fx, "fy": fy,
            "texels": texels, "pixel": warp.filter_texels(*texels, fx, fy)}


def warp_frame(homographies, config, memory):
    stream = []
    for row in homographies:
        for tx in range(len(row)):
            tile = tile_description(row, tx, config["seam"])
            for r in range(8):
                for c in range(8):
                    pixel = warp_pixel(tile, c, r, config, memory)["pixel"]
                    last = tx == len(row) - 1 and r == 7 and c == 7
                    stream.append((int(not stream), int(last), pixel))
    return stream


# Frames

class FrameModel:
    """Register state, pose queue and frame count carried from one frame to the next.

    FRAMES counts every frame whose last pixel is transferred, modulo 2^16. A frame that
    run() returns has had its last pixel transferred, even when a core reset enters at
    that very edge, and a frame cut short by a core reset never reaches run().
    STATUS.H_SAT is set by a frame with a tile whose entries saturate, and stays set
    until a write of 1 to bit 3 or a fabric reset.
    """

    def __init__(self, memory):
        self.memory = memory
        self.registers = Registers()
        self.pose = PosePort()
        self.frames = 0
        self.h_sat = False

    def run(self, frame):
        """Configuration, row poses, homographies and pixel stream of one frame."""
        for address, data in frame["regs"]:
            self.registers.write(address, data)
        config = self.registers.snapshot()
        if not config["enable"]:
            raise ValueError("CTRL.ENABLE is 0, so the frame never starts")
        self.pose.send(split_packets(frame["pose"]))
        saturated = []
        homographies, poses = solve_frame(split_rows(frame["depth"]), config, self.pose,
                                          saturated)
        pixels = warp_frame(homographies, config, self.memory)
        self.frames = (self.frames + 1) & 0xFFFF
        self.h_sat |= bool(saturated)
        return {"config": config, "poses": poses, "homographies": homographies,
                "pose_error": self.pose.error, "frames": self.frames, "pixels": pixels,
                "saturated_tiles": saturated, "h_sat": self.h_sat}

    def write_status(self, data):
        """A 1 clears POSE_ERR in bit 0 and H_SAT in bit 3; the model has no AXI_ERR."""
        if data & 1:
            self.pose.error = False
        if data >> 3 & 1:
            self.h_sat = False

    def core_reset(self):
        """Registers, status flags and FRAMES stay. Packets sent before the next frame's
        first depth beat are dropped."""
        self.pose.queue = []

    def fabric_reset(self):
        """Registers and flags return to their reset values, and FRAMES to 0."""
        self.registers = Registers()
        self.pose.error = False
        self.frames = 0
        self.h_sat = False


def run_frames(frames, memory):
    model = FrameModel(memory)
    return [model.run(f)["pixels"] for f in frames]
