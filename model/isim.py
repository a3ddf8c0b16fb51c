"""Instruction-level simulator of the solve engine running the microcode ROM."""

from .fixed import mac, recip
from .oplist import over_limit, saturates
from . import ucode

LATENCY = 6


class Engine:
    def __init__(self, pipes, loop, setup, ii, stages, constants):
        self.pipes = pipes
        self.loop = loop
        self.setup = setup
        self.ii = ii
        self.stages = stages
        self.constants = constants
        self.regs = [0] * 32
        self.exponent = [0] * 4
        self.flag = [0] * 4
        self.mark = 0
        self.cycle = 0
        self.pending = []
        self.checks = []
        self.held = {}
        self.h_sat = []
        self.empty_stage_saturations = 0

    def input_word(self, index, tile, row_inputs):
        if index < 12:
            if tile is None:
                return 0
            return tile["inputs"][index]
        if index < 28:
            return row_inputs[index - 12] if row_inputs else 0
        return self.constants[index - 28]

    def step(self, word, setup, tile_stage, row_inputs=None):
        """One cycle; tile_stage(stage) gives the tile in that stage now, or None."""
        t = self.cycle
        completing = [p for p in self.pending if p["at"] == t]
        self.pending = [p for p in self.pending if p["at"] != t]
        bypass = [None] * 8
        for item in completing:
            bypass[item["source"]] = item

        def valid(stage):
            return setup or tile_stage(stage) is not None

        ports = [self.regs[word["rd_addr"][k]] if word["rd_en"][k] else None for k in range(4)]

        # a slot written now is forwarded to the operations issued now
        for item in completing:
            if item["source"] == 7 and (item["setup"] or tile_stage(item["stage"]) is not None):
                self.exponent[item["slot"]] = item["exponent"]
                self.flag[item["slot"]] = item["flag"]

        def operand(sel):
            if sel < 4:
                if ports[sel] is None:
                    raise RuntimeError(f"cycle {t}: read port {sel} not enabled")
                return ports[sel]
            # An operation of an empty stage may find nothing on the bypass, and its
            # result is never used, so it reads zero.
            item = bypass[sel]
            return 0 if item is None else item["value"]

        issued = []
        for p in range(3):
            if not word["mac_en"][p]:
                continue
            if p >= self.pipes:
                raise RuntimeError(f"cycle {t}: pipe {p} beyond the pipe count")
            a = operand(word["a_sel"][p])
            b = operand(word["b_sel"][p])
            c_sel = word["c_sel"][p]
            if ucode.C_ZERO < c_sel < ucode.SEL_PIPE:
                raise RuntimeError(f"cycle {t}: pipe {p} has no addend source {c_sel}")
            c = 0 if c_sel == ucode.C_ZERO else operand(c_sel)
            slot = word["slot"][p]
            z = self.exponent[slot] if word["dyn"][p] else 0
            pred = word["pred"][p]
            suppress = ((pred == 1 and (self.flag[slot] or self.mark))
                        or (pred == 2 and self.flag[slot] != 1))
            value = mac(a, b, c, word["shift"][p], word["neg"][p], z, suppress)
            saturated = 0 if suppress else saturates(a, b, c, word["shift"][p], word["neg"][p], z)
            issued.append({"at": t + LATENCY, "source": 4 + p, "value": value,
                           "saturated": saturated})
            # The quotient reaches the pipe's fourth stage register four cycles on, and
            # the sum that may saturate is formed from the fifth a cycle later. A stage
            # register keeps the last operation that reached it.
            self.checks.append({"at": t + 4, "pipe": p, "field": "lim_en",
                                "over": over_limit(a, b, word["shift"][p], z)})
            self.checks.append({"at": t + 5, "pipe": p, "field": "sat_en", "over": saturated})
        if word["rcp_en"][0]:
            x = operand(word["rcp_src"][0])
            value, z, flag = recip(x)
            issued.append({"at": t + LATENCY, "source": 7, "value": value, "exponent": z,
                           "flag": flag, "slot": word["rcp_slot"][0],
                           "stage": word["rcp_stage"][0], "setup": setup})

        # writes see the values completing now; reads above saw the file before them
        targets = set()
        for k in range(2):
            if not word["wr_en"][k] or not valid(word["wr_stage"][k]):
                continue
            src = word["wr_src"][k]
            if src == ucode.WR_INPUT:
                value = self.input_word(word["wr_in"][k], tile_stage(0), row_inputs)
            else:
                item = bypass[4 + src if src < 3 else 7]
                if item is None:
                    raise RuntimeError(f"cycle {t}: write port {k} finds no result")
                value = item["value"]
            if word["wr_addr"][k] in targets:
                raise RuntimeError(f"cycle {t}: both write ports write one register")
            targets.add(word["wr_addr"][k])
            self.regs[word["wr_addr"][k]] = value

        captured = None
        if word["out_en"][0] and valid(word["out_stage"][0]):
            item = bypass[word["out_src"][0]]
            if item is None:
                raise RuntimeError(f"cycle {t}: capture finds no result")
            # A capture from a pipe reports that pipe's saturation, as STATUS.H_SAT does.
            captured = (word["out_stage"][0], word["out_idx"][0], item["value"],
                        item.get("saturated", 0))
        elif word["out_en"][0]:
            # An empty stage's capture is suppressed, and so is its saturation.
            item = bypass[word["out_src"][0]]
            self.empty_stage_saturations += bool(item and item.get("saturated", 0))

        # the mark takes the checks of this cycle and is seen from the next
        for c in self.checks:
            if c["at"] <= t:
                self.held[(c["field"], c["pipe"])] = c["over"]
        self.checks = [c for c in self.checks if c["at"] > t]
        over = 0
        for field in ("lim_en", "sat_en"):
            for p in range(3):
                if word[field][p]:
                    if (field, p) not in self.held:
                        raise RuntimeError(f"cycle {t}: pipe {p} holds nothing for {field}")
                    over |= self.held[(field, p)]
        if word["lim_clr"][0]:
            self.mark = 0
        self.mark |= over

        self.pending.extend(issued)
        self.cycle += 1
        return captured


def run_rows(engine, rows, bubbles=None):
    """Runs rows of tiles: each row is (row_inputs, [tile inputs, ...]).

    Returns the captured homography of every tile in order, and appends to engine.h_sat
    whether a capture of the tile saturated. bubbles(iteration) may return True to leave
    stage 0 empty in that iteration, as when the FIFO runs dry.
    """
    idle = ucode.Word()
    results = []
    for row_inputs, tiles in rows:
        for word in engine.setup:
            engine.step(word, True, lambda stage: None, row_inputs)
        queue = list(tiles)
        stage_tiles = [None] * engine.stages
        iteration = 0
        while True:
            entering = None
            if queue and not (bubbles and bubbles(iteration)):
                entering = {"inputs": queue.pop(0), "h": [None] * 8, "saturated": 0}
            iteration += 1
            stage_tiles = [entering] + stage_tiles[:-1]
            if not any(stage_tiles):
                if not queue:
                    break
                engine.step(idle, False, lambda stage: None)
                continue
            current = list(stage_tiles)
            for address in range(engine.ii):
                captured = engine.step(engine.loop[address], False, lambda stage: current[stage])
                if captured:
                    stage, index, value, saturated = captured
                    current[stage]["h"][index] = value
                    current[stage]["saturated"] |= saturated
            if stage_tiles[-1] is not None:
                results.append(stage_tiles[-1]["h"])
                engine.h_sat.append(bool(stage_tiles[-1]["saturated"]))
        for _ in range(LATENCY + 1):
            engine.step(idle, False, lambda stage: None)
    return results
