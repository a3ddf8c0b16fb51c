"""Difference tracking of the solve engine on its microcode, for the mark's mutants.

The engine is modelled at word level with every data value replaced by one bit that
tells whether it may differ between the design and a mutant. A mutant is shown
invisible when, over every order of loop iterations, row setups, idle cycles and
core resets that the sequencer can produce, no value that may differ is captured
into the homography of a tile in a valid stage. The sequences explored are a
superset of the sequencer's, and the control of the engine does not depend on data
except through the predicate, which is tracked as data.
"""

import argparse
import os
import re
import sys

from . import ucode

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "rpu_solve_ucode_pkg.sv")
ROM = os.path.join(ROOT, "rtl", "rpu_solve_ucode.sv")

LATENCY = 6

# The two mutants: the mark keeps its value through a core reset, or a pipe's
# overflow is not gated by the predicate of the operation in its fifth stage.
MARK_WITHOUT_RESET = "mark_without_reset"
SATURATION_WITHOUT_EXECUTE = "saturation_without_execute"
MUTANTS = (MARK_WITHOUT_RESET, SATURATION_WITHOUT_EXECUTE)


class Visible(Exception):
    """A value that may differ reaches a capture of a valid stage."""


class Op:
    """A pipe operation in a stage register: which parts may differ, and whether its
    execute bit is 1 whatever the data (pred = 0)."""

    __slots__ = ("product", "addend", "execute", "always")

    def __init__(self, product, addend, execute, always):
        self.product = product
        self.addend = addend
        self.execute = execute
        self.always = always

    def key(self):
        return (self.product, self.addend, self.execute, self.always)

    def result(self):
        return self.product or self.addend or self.execute


class Engine:
    def __init__(self, program, mutant):
        if mutant not in MUTANTS:
            raise ValueError(f"unknown mutant {mutant}")
        self.program = program
        self.pipes = program.pipes
        self.mutant = mutant
        self.regs = [False] * 32
        self.slots = [False] * 4
        self.mark = False
        self.pipe_valid = [[False] * 6 for _ in range(3)]
        self.pipe_stage = [[Op(False, False, False, True) for _ in range(5)] for _ in range(3)]
        self.pipe_result = [False] * 3
        self.recip_flight = [None] * 6
        self.recip_result = False
        self.reset()

    def key(self):
        return (tuple(self.regs), tuple(self.slots), self.mark,
                tuple(tuple(v) for v in self.pipe_valid),
                tuple(tuple(op.key() for op in stages) for stages in self.pipe_stage),
                tuple(self.pipe_result), tuple(self.recip_flight), self.recip_result)

    def load(self, key):
        regs, slots, mark, valid, stages, result, flight, recip = key
        self.regs = list(regs)
        self.slots = list(slots)
        self.mark = mark
        self.pipe_valid = [list(v) for v in valid]
        self.pipe_stage = [[Op(*op) for op in ops] for ops in stages]
        self.pipe_result = list(result)
        self.recip_flight = list(flight)
        self.recip_result = recip

    def reset(self):
        """Core reset, which can last a single cycle.

        The slots are cleared. Every register file entry and every stage register
        loads during reset from whatever the reset cycle's word selects, so their
        contents may differ wherever anything did, and the execute bits are unknown.
        """
        anything = (any(self.regs) or self.mark or any(self.pipe_result) or self.recip_result
                    or any(op.result() for stages in self.pipe_stage for op in stages)
                    or any(item is not None and item[0] for item in self.recip_flight))
        if self.mutant == MARK_WITHOUT_RESET:
            self.mark = True
            anything = True
        else:
            self.mark = False
        self.regs = [anything] * 32
        self.slots = [False] * 4
        self.pipe_valid = [[False] * 6 for _ in range(3)]
        self.pipe_stage = [[Op(anything, anything, anything, False) for _ in range(5)]
                           for _ in range(3)]
        self.pipe_result = [anything] * 3
        self.recip_flight = [None] * 6
        self.recip_result = anything

    def step(self, word, setup, valid):
        """One cycle of the given word, setup flag and stage valid bits."""
        bypass = self.pipe_result + [self.recip_result]
        ports = [word["rd_en"][k] and self.regs[word["rd_addr"][k]] for k in range(4)]

        def operand(select):
            return bypass[select & 3] if select & 4 else ports[select & 3]

        # slot write of the reciprocal issued six cycles ago, forwarded to this cycle
        slots = list(self.slots)
        written = self.recip_flight[5]
        slot_write = written is not None and (written[3] or valid[written[2]])
        if slot_write:
            slots[written[1]] = written[0]

        # checks of the pipes' fourth and fifth stage registers
        over = [False] * 3
        saturated = [False] * 3
        for p in range(self.pipes):
            over[p] = self.pipe_stage[p][3].product
            fifth = self.pipe_stage[p][4]
            saturated[p] = fifth.result()
            if self.mutant == SATURATION_WITHOUT_EXECUTE and not fifth.always:
                saturated[p] = True

        issued = [None] * 3
        for p in range(self.pipes):
            if not word["mac_en"][p]:
                continue
            slot = word["slot"][p]
            pred = word["pred"][p]
            shift = bool(word["dyn"][p]) and slots[slot]
            c_sel = word["c_sel"][p]
            addend = bypass[c_sel & 3] if c_sel & 4 else False
            execute = bool(pred & 1 and (slots[slot] or self.mark)) or bool(pred & 2 and slots[slot])
            issued[p] = Op(operand(word["a_sel"][p]) or operand(word["b_sel"][p]) or shift,
                           addend, execute, pred == 0)
        recip_issued = None
        if word["rcp_en"][0]:
            recip_issued = (operand(word["rcp_src"][0]), word["rcp_slot"][0],
                            word["rcp_stage"][0], setup)

        if word["out_en"][0] and valid[word["out_stage"][0]] and bypass[word["out_src"][0] & 3]:
            raise Visible(f"capture of h{word['out_idx'][0]} in stage {word['out_stage'][0]}")

        writes = {}
        for k in reversed(range(2)):
            if word["wr_en"][k] and (setup or valid[word["wr_stage"][k]]):
                source = word["wr_src"][k]
                writes[word["wr_addr"][k]] = False if source == ucode.WR_INPUT else bypass[source & 3]

        if word["lim_clr"][0] or any(word["lim_en"]) or any(word["sat_en"]):
            self.mark = ((self.mark and not word["lim_clr"][0])
                         or any(word["lim_en"][p] and over[p] for p in range(3))
                         or any(word["sat_en"][p] and saturated[p] for p in range(3)))

        # clock edge
        for reg, value in writes.items():
            self.regs[reg] = value
        if slot_write:
            self.slots[written[1]] = written[0]
        for p in range(self.pipes):
            valid_chain = self.pipe_valid[p]
            stages = self.pipe_stage[p]
            if valid_chain[4]:
                self.pipe_result[p] = stages[4].result()
            for s in range(4, 0, -1):
                if valid_chain[s - 1]:
                    stages[s] = stages[s - 1]
            if issued[p] is not None:
                stages[0] = issued[p]
            self.pipe_valid[p] = [issued[p] is not None] + valid_chain[:5]
        if self.recip_flight[4] is not None:
            self.recip_result = self.recip_flight[4][0]
        self.recip_flight = [recip_issued] + self.recip_flight[:5]


BLANK = ucode.Word()


def valid_bits(vector):
    return [bool(vector >> s & 1) for s in range(4)]


def segments(program, control, opened):
    """Word sequences that can follow a segment boundary with the given control state.

    control is None after a reset or an idle cycle, else the valid bits of the loop
    iteration just run, and opened tells whether a row setup has run since the last
    reset. Each item is (name, [(word, setup, valid bits)], control after).
    """
    mask = (1 << program.stages) - 1
    iteration = lambda vector: [(word, False, valid_bits(vector)) for word in program.loop]
    setup = [(word, True, valid_bits(0)) for word in program.setup]
    advanced = 0 if control is None else (control << 1) & mask
    found = []
    if control is not None:
        for vector in sorted({advanced, advanced | 1} - {0}):
            found.append((f"loop {vector:0{program.stages}b}", iteration(vector), vector))
    elif opened:
        found.append(("loop 1", iteration(1), 1))
    if advanced == 0:
        found.append(("idle", [(BLANK, False, valid_bits(0))], None))
        found.append(("setup, loop 1", setup + iteration(1), 1))
    return found


def explore(program, mutant, limit=200000):
    """Every engine state reachable at segment boundaries; raises Visible with the
    sequence that shows the mutant."""
    engine = Engine(program, mutant)
    start = (None, False, engine.key())
    seen = {start: None}
    pending = [start]
    while pending:
        state = pending.pop()
        control, opened, key = state
        moves = [("reset", [], None)] + segments(program, control, opened)
        for name, cycles, after in moves:
            engine.load(key)
            if name == "reset":
                engine.reset()
            try:
                for word, setup, valid in cycles:
                    engine.step(word, setup, valid)
            except Visible as error:
                path = [name]
                previous = state
                while seen[previous] is not None:
                    previous, step_name = seen[previous]
                    path.append(step_name)
                raise Visible(f"{mutant}, {program.pipes} pipes: {error} "
                              f"after reset, {', '.join(reversed(path))}") from None
            following = (after, name != "reset" and (opened or "setup" in name), engine.key())
            if following not in seen:
                seen[following] = (state, name)
                pending.append(following)
                if len(seen) > limit:
                    raise RuntimeError(f"more than {limit} states")
    return len(seen)


def word_conditions(program):
    """Breaks of the conditions that the two mutants' arguments name, on the words alone.

    The setup program neither reads nor changes the mark, one loop word clears it, and
    every overflow check of a pipe folds an operation that the pipe issued with pred = 0
    five words earlier in the loop. A check in the first five words reads the previous
    iteration's operation, which after a setup or an idle cycle is a stale one, so it
    must come before the clear.
    """
    found = []
    for index, word in enumerate(program.setup):
        if word["lim_clr"][0] or any(word["lim_en"]) or any(word["sat_en"]):
            found.append(f"setup word {index} changes the mark")
        if any(word["mac_en"][p] and word["pred"][p] & 1 for p in range(program.pipes)):
            found.append(f"setup word {index} reads the mark")
    clears = [index for index, word in enumerate(program.loop) if word["lim_clr"][0]]
    if len(clears) != 1:
        found.append(f"loop words {clears} clear the mark")
    for index, word in enumerate(program.loop):
        for p in range(3):
            if not word["sat_en"][p]:
                continue
            issue = program.loop[(index - 5) % program.ii]
            if p >= program.pipes or not issue["mac_en"][p] or issue["pred"][p]:
                found.append(f"loop word {index} folds pipe {p}, which issues no operation "
                             f"with pred = 0 in word {(index - 5) % program.ii}")
            if index < 5 and clears and index >= clears[0]:
                found.append(f"loop word {index} folds the previous iteration's operation "
                             f"after the clear in word {clears[0]}")
    return found


# RTL lines that the model above assumes, with white space collapsed
RTL_FACTS = {
    "rtl/rpu_solve.sv": [
        "if (rst) begin mark_q <= 1'b0; end else if (word.lim_clr || word.lim_en != '0 "
        "|| word.sat_en != '0) begin mark_q <= (mark_q & ~word.lim_clr) "
        "| (|(word.lim_en & over_limit)) | (|(word.sat_en & saturated));",
        ".mark(mark_q),",
    ],
    "rtl/rpu_solve_pipe.sv": [
        "assign execute = ~(pred[0] & (zero_flag[slot] | mark)) & ~(pred[1] & ~zero_flag[slot]);",
        "assign over_limit = large3_q | (|quotient_ones[24:16]) | (&quotient_ones[15:14]);",
        "assign saturated = execute4_q & (large4_q | (total[27] & ~(&total[26:23])) "
        "| (~total[27] & (|total[26:23])));",
        "result_q <= execute4_q ? clipped : c4_q;",
        ".enable((s == 0 ? issue : valid_q[s > 0 ? s - 1 : 0]) | rst),",
    ],
    "rtl/rpu_solve_seq.sv": [
        "assign word = fetch_q ? rom_word : '0;",
        "assign wr_en[w] = word.wr_en[w] && (setup || valid_q[word.wr_stage[w]]);",
        "assign capture = word.out_en && valid_q[word.out_stage];",
        "assign enter = mom_valid && room && (setup_end || (!head_new_row "
        "&& (state_q == IDLE || iteration_end)));",
        "assign head_new_row = !row_open_q || mom.first_of_frame;",
    ],
    "rtl/rpu_solve_recip.sv": [
        "assign slot_write = valid_q[5] & (setup_q[5] | stage_valid[stage_q[5]]);",
    ],
    "rtl/rpu_solve_regfile.sv": [
        "select[rd_addr[p]] = rd_en[p];",
    ],
}

# names that may appear only in the lines above and in declarations and port lists
RTL_READERS = {"rtl/rpu_solve.sv": ("mark_q", 5), "rtl/rpu_solve_pipe.sv": ("mark", 2)}


def rtl_facts(read):
    """Facts of RTL_FACTS missing from the sources; read(path) gives a file's text."""
    missing = []
    for path, lines in RTL_FACTS.items():
        text = " ".join(read(path).split())
        missing += [f"{path}: {line}" for line in lines if " ".join(line.split()) not in text]
    for path, (name, uses) in RTL_READERS.items():
        count = len(re.findall(rf"\b{name}\b", read(path)))
        if count != uses:
            missing.append(f"{path}: {name} appears {count} times, not {uses}")
    return missing


def programs():
    return ucode.read_generated(PACKAGE, ROM)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutant", choices=MUTANTS, action="append")
    parser.add_argument("--pipes", type=int, action="append")
    args = parser.parse_args(argv)
    found = programs()
    status = 0

    def read(path):
        with open(os.path.join(ROOT, path)) as handle:
            return handle.read()

    for fact in rtl_facts(read):
        print(f"RTL differs from the model: {fact}")
        status = 1
    for pipes in args.pipes or sorted(found):
        for condition in word_conditions(found[pipes]):
            print(f"{pipes} pipes: {condition}")
            status = 1
    for mutant in args.mutant or MUTANTS:
        for pipes in args.pipes or sorted(found):
            try:
                states = explore(found[pipes], mutant)
                print(f"{mutant}, {pipes} pipes: invisible, {states} states")
            except Visible as error:
                print(f"VISIBLE {error}")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
