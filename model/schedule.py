"""Modulo scheduler and register allocator for the solve engine."""

import math
import random

from . import ucode
from .ucode import Word

LATENCY = 6
READ_PORTS = 4
WRITE_PORTS = 2
REGISTERS = 32
SLOTS = 4
MAX_STAGES = 4


class ScheduleError(Exception):
    pass


class Schedule:
    def __init__(self, program, pipes, ii, row_registers):
        self.program = program
        self.pipes = pipes
        self.ii = ii
        self.row_registers = dict(row_registers)
        self.time = {}
        self.pipe = {}
        self.input_write = {}
        self.stored = set()
        self.reads = {}

    def done(self, value):
        return self.time[value] + LATENCY

    def is_input(self, value):
        return value in self.program.inputs and value not in self.row_registers


def rigid_groups(program):
    """Operations tied by addends taken from the bypass, with their relative issue times."""
    parent = {op.name: op.name for op in program.ops}

    def find(x):
        while parent[x] != x:
            parent[x] = parent[parent[x]]
            x = parent[x]
        return x

    for op in program.ops:
        if op.c is not None:
            parent[find(op.name)] = find(op.c)
    offsets = {}
    for op in program.ops:
        if op.c is not None:
            offsets[op.name] = offsets[op.c] + LATENCY
        else:
            offsets.setdefault(op.name, 0)
    groups = {}
    for op in program.ops:
        groups.setdefault(find(op.name), []).append(op.name)
    result = []
    for members in groups.values():
        low = min(offsets[m] for m in members)
        result.append({m: offsets[m] - low for m in members})
    return result


def heights(program):
    """Longest path in cycles from each operation to the end of the program."""
    consumers = {op.name: [] for op in program.ops}
    for op in program.ops:
        for source in op.sources() + op.slots():
            if source in consumers:
                consumers[source].append(op.name)
    height = {}
    for op in reversed(program.ops):
        tail = [height[c] for c in consumers[op.name]]
        height[op.name] = LATENCY + (max(tail) if tail else (1 if op.out is not None else 0))
    return height, consumers


class Placement:
    """Issue times of every operation (by rigid group) and write times of the inputs."""

    def __init__(self, program, pipes, ii, row_registers, registers, must_store=()):
        self.program = program
        self.pipes = pipes
        self.ii = ii
        self.row_registers = dict(row_registers)
        self.registers = registers
        self.must_store = set(must_store)
        self.groups = rigid_groups(program)
        _, consumers = heights(program)
        self.group_of = {}
        self.offset = {}
        for index, group in enumerate(self.groups):
            for member, offset in group.items():
                self.group_of[member] = index
                self.offset[member] = offset
        self.inputs = [v for v in program.inputs if v not in self.row_registers]
        self.limit = ii if ii else 10 ** 6
        self.ops = []
        for op in program.ops:
            operands = [op.a, op.b] if op.kind == "mac" else [op.a]
            kinds = []
            for value in operands:
                if value in self.row_registers:
                    kinds.append(("row", value))
                elif value in program.inputs:
                    kinds.append(("input", value))
                else:
                    kinds.append(("op", value))
            self.ops.append((op.name, op.kind, kinds, op.slots(), op.out is not None))
        self.slot_users = {}
        for op in program.ops:
            for slot in op.slots():
                self.slot_users.setdefault(slot, []).append(op.name)
        self.base = [0] * len(self.groups)
        self.delay = [0] * len(self.groups)
        self.residue = None
        self.external = {op.name: any(self.program.by_name[c].c != op.name
                                      for c in consumers[op.name]
                                      if op.name in self.program.by_name[c].sources())
                         for op in program.ops}
        self.write = {v: 0 for v in self.inputs}
        self.order_groups()
        self.place_from_delays()

    def key(self, t):
        return t % self.ii if self.ii else t

    def times(self):
        return {name: self.base[self.group_of[name]] + self.offset[name]
                for name in self.group_of}

    def order_groups(self):
        """Groups in dependence order, each with the constraints on its base time."""
        needs = {g: set() for g in range(len(self.groups))}
        for op in self.program.ops:
            for value in op.sources() + op.slots():
                if value in self.group_of and self.group_of[value] != self.group_of[op.name]:
                    needs[self.group_of[op.name]].add(self.group_of[value])
        order = []
        while len(order) < len(needs):
            ready = sorted(g for g in needs if g not in order and needs[g] <= set(order))
            order.extend(ready)
        self.order = []
        for g in order:
            after = []
            for member, offset in self.groups[g].items():
                op = self.program.by_name[member]
                operands = [op.a, op.b] if op.kind == "mac" else [op.a]
                for value in operands:
                    if value in self.group_of and self.group_of[value] != g:
                        after.append((value, LATENCY - offset))
                    elif value in self.write:
                        after.append((None, value, 1 - offset))
                for slot in op.slots():
                    after.append((slot, LATENCY + 1 - offset))
            self.order.append((g, after))

    def start_list(self):
        """Delays of a list schedule that respects the pipes, reciprocal and capture port."""
        height, _ = heights(self.program)
        taken = {}

        # inputs two a cycle, in the order of their first reader
        first = {}
        for index, op in enumerate(self.program.ops):
            for value in op.sources():
                if value in self.write:
                    first.setdefault(value, index)
        for index, value in enumerate(sorted(first, key=first.get)):
            self.write[value] = index // WRITE_PORTS

        def fits(base, g):
            wanted = {}
            for member, offset in self.groups[g].items():
                op = self.program.by_name[member]
                t = base + offset
                kinds = [("mac" if op.kind == "mac" else "rcp", self.key(t))]
                if op.out is not None:
                    kinds.append(("out", self.key(t + LATENCY)))
                for kind in kinds:
                    wanted[kind] = wanted.get(kind, 0) + 1
            caps = {"mac": self.pipes, "rcp": 1, "out": 1}
            return all(taken.get(k, 0) + n <= caps[k[0]] for k, n in wanted.items()), wanted

        placed = set()
        times = {}
        pending = [g for g, _ in self.order]
        constraints = dict(self.order)
        while pending:
            ready = [g for g in pending
                     if all(item[0] is None or self.group_of[item[0]] in placed
                            for item in constraints[g])]
            g = max(ready, key=lambda k: max(height[m] for m in self.groups[k]))
            need = 0
            for item in constraints[g]:
                if item[0] is None:
                    need = max(need, self.write[item[1]] + item[2])
                else:
                    need = max(need, times[item[0]] + item[1])
            # every residue modulo II is tried; a group that fits nowhere waits for the search
            base = need
            for candidate in range(need, need + (self.ii or 200)):
                ok, wanted = fits(candidate, g)
                if ok:
                    base = candidate
                    break
            else:
                wanted = fits(base, g)[1]
            for k, n in wanted.items():
                taken[k] = taken.get(k, 0) + n
            self.delay[g] = base - need
            for member, offset in self.groups[g].items():
                times[member] = base + offset
            placed.add(g)
            pending.remove(g)
        self.place_from_delays()

    def pack_residues(self, rng, tries=300):
        """Issue cycles modulo II for every group, so that no pipe, reciprocal, capture or
        write port is over-used whatever stage each group lands in.

        A nearly full table of one pipe defeats the annealing, because the chains of a
        rigid group need free cycles exactly six apart. Groups are laid in dependence
        order, each at the first free cycle after its operands, with random ties, and
        the search then only moves groups by whole multiples of II.
        """
        height, _ = heights(self.program)
        caps = {"mac": self.pipes, "rcp": 1, "out": 1, "write": WRITE_PORTS}
        constraints = dict(self.order)
        for _ in range(tries):
            taken = {}
            times = {}
            residue = [0] * len(self.groups)
            jitter = {g: rng.random() * 12 for g in constraints}
            pending = [g for g, _ in self.order]
            while pending:
                ready = [g for g in pending
                         if all(item[0] is None or self.group_of[item[0]] not in pending
                                for item in constraints[g])]
                g = max(ready, key=lambda k: max(height[m] for m in self.groups[k]) + jitter[k])
                need = 0
                for item in constraints[g]:
                    if item[0] is None:
                        need = max(need, self.write[item[1]] + item[2])
                    else:
                        need = max(need, times[item[0]] + item[1])
                for base in range(need, need + self.ii):
                    wanted = {}
                    for member, offset in self.groups[g].items():
                        op = self.program.by_name[member]
                        t = base + offset
                        kinds = [("mac" if op.kind == "mac" else "rcp", t % self.ii)]
                        if op.out is not None:
                            kinds.append(("out", (t + LATENCY) % self.ii))
                        if self.external[member]:
                            kinds.append(("write", (t + LATENCY) % self.ii))
                        for kind in kinds:
                            wanted[kind] = wanted.get(kind, 0) + 1
                    if all(taken.get(k, 0) + n <= caps[k[0]] for k, n in wanted.items()):
                        break
                else:
                    break
                residue[g] = base % self.ii
                for k, n in wanted.items():
                    taken[k] = taken.get(k, 0) + n
                for member, offset in self.groups[g].items():
                    times[member] = base + offset
                pending.remove(g)
            if not pending:
                self.residue = residue
                self.delay = [0] * len(self.groups)
                self.place_from_delays()
                return True
        return False

    def release_residues(self):
        """Keeps the current times but lets the search move groups by single cycles."""
        times = self.times()
        self.residue = None
        for g, after in self.order:
            need = 0
            for item in after:
                if item[0] is None:
                    need = max(need, self.write[item[1]] + item[2])
                else:
                    need = max(need, times[item[0]] + item[1])
            self.delay[g] = self.base[g] - need
        self.place_from_delays()

    def place_from_delays(self):
        """Base times from the dependences plus each group's own delay.

        With residues set, a delay counts whole multiples of II after the first cycle
        with the group's residue.
        """
        times = {}
        for g, after in self.order:
            need = 0
            for item in after:
                if item[0] is None:
                    need = max(need, self.write[item[1]] + item[2])
                else:
                    need = max(need, times[item[0]] + item[1])
            if self.residue is not None:
                self.base[g] = need + (self.residue[g] - need) % self.ii + self.ii * self.delay[g]
            else:
                self.base[g] = need + self.delay[g]
            for member, offset in self.groups[g].items():
                times[member] = self.base[g] + offset

    def evaluate(self, detail=None):
        """Violations of every rule, total register lifetime and the last cycle.

        With detail given, each violation is appended to it as (rule, place, amount).
        """
        t = self.times()
        ii = self.ii
        limit = self.limit
        found = []
        macs, recips, outs, reads, writes = {}, {}, {}, {}, {}
        last_read = {}
        stored = {}
        for name, kind, kinds, slots, out in self.ops:
            now = t[name]
            key = now % ii if ii else now
            if kind == "mac":
                macs[key] = macs.get(key, 0) + 1
                if out:
                    capture = (now + LATENCY) % ii if ii else now + LATENCY
                    outs[capture] = outs.get(capture, 0) + 1
            else:
                recips[key] = recips.get(key, 0) + 1
            for category, value in kinds:
                if category == "op":
                    done = t[value] + LATENCY
                    if now == done:
                        continue
                    if now < done:
                        found.append(("operand early", name, done - now))
                        continue
                    if now > done + limit:
                        found.append(("operand late", name, now - done - limit))
                    stored[value] = done
                elif category == "input":
                    w = self.write[value]
                    if now <= w:
                        found.append(("input early", name, w + 1 - now))
                    elif now > w + limit:
                        found.append(("input late", name, now - w - limit))
                reads.setdefault(key, set()).add(value)
                if now > last_read.get(value, -1):
                    last_read[value] = now
            for slot in slots:
                done = t[slot] + LATENCY
                if now <= done:
                    found.append(("slot early", name, done + 1 - now))
                elif now > done + limit:
                    found.append(("slot late", name, now - done - limit))
        for value in self.must_store:
            if value in t:
                stored[value] = t[value] + LATENCY
        for value, when in stored.items():
            key = when % ii if ii else when
            writes[key] = writes.get(key, 0) + 1
        for value, when in self.write.items():
            if value not in last_read and value not in self.must_store:
                continue
            if when < 0:
                found.append(("input before cycle 0", value, -when))
            if ii and when >= ii:
                found.append(("input after stage 0", value, when - ii + 1))
            key = when % ii if ii else when
            writes[key] = writes.get(key, 0) + 1
        tables = (("pipes", macs, self.pipes), ("reciprocal", recips, 1), ("capture", outs, 1),
                  ("write ports", writes, WRITE_PORTS))
        for label, table, cap in tables:
            for key, count in table.items():
                if count > cap:
                    found.append((label, key, count - cap))
        for key, values in reads.items():
            if len(values) > READ_PORTS:
                found.append(("read ports", key, len(values) - READ_PORTS))

        # registers and slots live at once
        live = {}
        lifetime = 0
        for value, last in last_read.items():
            if value in self.row_registers or value in self.must_store:
                continue
            begin = self.write[value] if value in self.write else stored[value]
            lifetime += last - begin
            for c in range(begin + 1, last + 1):
                key = c % ii if ii else c
                live[key] = live.get(key, 0) + 1
        excess = sum(max(0, count - self.registers) for count in live.values())
        if excess:
            found.append(("registers", None, excess))
        slot_live = {}
        for slot, users in self.slot_users.items():
            begin = t[slot] + LATENCY
            for c in range(begin + 1, max(t[u] for u in users) + 1):
                key = c % ii if ii else c
                slot_live[key] = slot_live.get(key, 0) + 1
        excess = sum(max(0, count - SLOTS) for count in slot_live.values())
        if excess:
            found.append(("slots", None, excess))
        last = max(t.values()) + LATENCY
        if ii and last >= MAX_STAGES * ii:
            found.append(("stages", None, last - MAX_STAGES * ii + 1))
        for value in self.must_store:
            if value in self.write:
                last = max(last, self.write[value])
        if detail is not None:
            detail.extend(found)
        violation = sum(amount for _, _, amount in found)
        return violation, lifetime, last

    def culprits(self, found):
        """Groups that take part in the given violations."""
        times = self.times()
        groups = set()
        for rule, place, _ in found:
            if place in self.group_of:
                groups.add(self.group_of[place])
            elif isinstance(place, int):
                shift = LATENCY if rule == "capture" else 0
                groups.update(self.group_of[name] for name, t in times.items()
                              if self.key(t + shift) == place)
        return sorted(groups)

    def search(self, rng, iterations, weights, temperature=3.0, focus=False):
        """Simulated annealing over group times and input write times.

        With focus, half of the moves go to a group that takes part in a violation,
        which finds the few free issue slots of a nearly full table sooner.
        """

        def cost():
            found = []
            violation, lifetime, last = self.evaluate(found)
            return (weights[0] * violation + weights[1] * lifetime + weights[2] * last,
                    violation, found)

        current, violation, found = cost()
        best = (current, violation, list(self.delay), dict(self.write))
        steps = [-6, -3, -2, -1, 1, 2, 3, 6]
        if self.ii:
            steps += [-self.ii, self.ii]
        group_steps = [-1, 1] if self.residue is not None else steps
        hot = self.culprits(found)
        for step in range(iterations):
            heat = temperature * (1 - step / iterations) + 0.02
            if self.inputs and rng.random() < 0.15:
                value = rng.choice(self.inputs)
                undo = ("write", value, self.write[value])
                self.write[value] = max(0, self.write[value] + rng.choice(steps[:8]))
            else:
                if focus and hot and rng.random() < 0.5:
                    g = rng.choice(hot)
                else:
                    g = rng.randrange(len(self.groups))
                undo = ("delay", g, self.delay[g])
                self.delay[g] = max(0, self.delay[g] + rng.choice(group_steps))
            self.place_from_delays()
            candidate, cand_violation, cand_found = cost()
            if candidate <= current or rng.random() < math.exp((current - candidate) / heat):
                current, violation = candidate, cand_violation
                hot = self.culprits(cand_found)
                if current < best[0]:
                    best = (current, violation, list(self.delay), dict(self.write))
            elif undo[0] == "write":
                self.write[undo[1]] = undo[2]
            else:
                self.delay[undo[1]] = undo[2]
        self.delay, self.write = best[2], best[3]
        self.place_from_delays()
        return best[1]

    def schedule(self):
        """The placement as a schedule with pipes assigned and file reads listed."""
        s = Schedule(self.program, self.pipes, self.ii, self.row_registers)
        s.time = self.times()
        by_cycle = {}
        for op in self.program.ops:
            if op.kind == "mac":
                by_cycle.setdefault(self.key(s.time[op.name]), []).append(op.name)
        for names in by_cycle.values():
            for pipe, name in enumerate(sorted(names)):
                s.pipe[name] = pipe
        for op in self.program.ops:
            now = s.time[op.name]
            for value in ([op.a, op.b] if op.kind == "mac" else [op.a]):
                if value in self.program.by_name and now == s.done(value):
                    continue
                s.reads.setdefault(value, []).append(now)
                if value in self.program.by_name:
                    s.stored.add(value)
        s.stored |= {v for v in self.must_store if v in self.program.by_name}
        s.input_write = {v: w for v, w in self.write.items()
                         if v in s.reads or v in self.must_store}
        return s


def allocate(arcs, pool, ii, tries=400):
    """Registers (or slots) for values given as {name: (write, last_read)}.

    Occupancy is the half-open span (write, last_read], folded modulo ii in the loop,
    so a register can be written in the cycle of its previous value's last read.
    First fit in several orders, then in shuffled ones.
    """

    def cells(write, last):
        span = range(write + 1, max(last, write + 1) + 1)
        return {c % ii for c in span} if ii else set(span)

    need = {name: cells(*arc) for name, arc in arcs.items()}
    names = sorted(arcs)
    orders = [sorted(names, key=lambda v: (-len(need[v]), arcs[v][0], v)),
              sorted(names, key=lambda v: (arcs[v][0] % ii if ii else arcs[v][0], v)),
              sorted(names, key=lambda v: (arcs[v][0], -len(need[v]), v))]
    shuffler = random.Random(0)
    for attempt in range(tries):
        if attempt < len(orders):
            order = orders[attempt]
        else:
            order = list(names)
            shuffler.shuffle(order)
        used = {reg: set() for reg in pool}
        assignment = {}
        for name in order:
            for reg in pool:
                if not used[reg] & need[name]:
                    used[reg] |= need[name]
                    assignment[name] = reg
                    break
            else:
                break
        if len(assignment) == len(names):
            return assignment
    raise ScheduleError(f"{len(names)} values do not fit {len(pool)} registers or slots")


class Built:
    """A schedule with registers, slots and ports assigned, ready to encode."""

    def __init__(self, schedule, register, slot, length):
        self.schedule = schedule
        self.register = register
        self.slot = slot
        self.length = length

    @property
    def ii(self):
        return self.schedule.ii

    def stage(self, t):
        return t // self.ii if self.ii else 0

    def events(self):
        """Last cycle of any effect of a tile, relative to its first cycle."""
        s = self.schedule
        last = 0
        for op in s.program.ops:
            last = max(last, s.done(op.name))
        return last


def value_arcs(s):
    """(write, last read) of every value that the schedule reads from the file."""
    arcs = {}
    for value, reads in s.reads.items():
        if value in s.row_registers:
            continue
        write = s.input_write[value] if s.is_input(value) else s.done(value)
        arcs[value] = (write, max(reads))
    return arcs


def slot_arcs(s):
    arcs = {}
    for op in s.program.ops:
        if op.kind != "rcp":
            continue
        # The new exponent is forwarded to operations issued in its write cycle, so a
        # slot is held from that cycle on.
        users = [s.time[o.name] for o in s.program.ops if op.name in o.slots()]
        write = s.done(op.name)
        arcs[op.name] = (write - 1, max(users) if users else write)
    return arcs


def build_loop(program, pipes, ii, row_registers, seed, iterations):
    pool = [r for r in range(REGISTERS) if r not in row_registers.values()]
    placement = Placement(program, pipes, ii, row_registers, len(pool))
    rng = random.Random(seed)
    # A nearly full pipe table is laid out modulo II first, see pack_residues.
    packed = sum(op.kind == "mac" for op in program.ops) > 0.9 * pipes * ii
    if packed and placement.pack_residues(rng):
        placement.search(rng, iterations // 4, (10, 0.2, 0.02), 3.0, True)
        placement.release_residues()
    temperature = 2.0 if packed else 3.0
    # Circular lifetimes can need a register more than the peak count, so the peak
    # allowed to the search shrinks until the allocation succeeds.
    outcome = []
    for margin in range(4):
        placement.registers = len(pool) - margin
        violation = placement.search(rng, iterations, (10, 0.2, 0.02), temperature, packed)
        if violation:
            outcome.append(f"{violation} violations")
            continue
        s = placement.schedule()
        try:
            register = allocate(value_arcs(s), pool, ii)
            slot = allocate(slot_arcs(s), list(range(SLOTS)), ii)
        except ScheduleError as error:
            outcome.append(str(error))
            continue
        register.update(row_registers)
        return Built(s, register, slot, ii)
    raise ScheduleError(f"no loop schedule at II {ii} with {pipes} pipes: " + "; ".join(outcome))


def build_setup(program, pipes, row_registers, row_sources, seed, iterations):
    """Row setup program: a plain schedule that leaves every row value in its register."""
    sources = {source: row for row, source in row_sources.items()}
    placement = Placement(program, pipes, None, {}, REGISTERS - len(row_registers),
                          must_store=sources)
    placement.start_list()
    if placement.search(random.Random(seed), iterations, (10, 0.01, 1.0), 0.5):
        raise ScheduleError(f"no setup schedule with {pipes} pipes")
    s = placement.schedule()
    fixed = {source: row_registers[row] for source, row in sources.items()}
    pool = [r for r in range(REGISTERS) if r not in row_registers.values()]
    temporary = {v: arc for v, arc in value_arcs(s).items() if v not in fixed}
    register = allocate(temporary, pool, None)
    register.update(fixed)
    slot = allocate(slot_arcs(s), list(range(SLOTS)), None)
    writes = [s.input_write[v] if v in s.input_write else s.done(v) for v in register]
    length = max(writes + [s.done(op.name) for op in program.ops]) + 1
    return Built(s, register, slot, length)


def encode(built, input_words):
    """ROM words of a built schedule; input_words maps an input name to its word index."""
    s = built.schedule
    ii = built.ii
    words = [Word() for _ in range(built.length)]

    def word_at(t):
        return words[t % ii] if ii else words[t]

    ports = {}

    def port(t, value):
        key = t % ii if ii else t
        table = ports.setdefault(key, {})
        reg = built.register[value]
        if reg not in table:
            if len(table) >= READ_PORTS:
                raise ScheduleError(f"more than {READ_PORTS} reads in cycle {key}")
            table[reg] = len(table)
            w = word_at(t)
            w["rd_en"][table[reg]] = 1
            w["rd_addr"][table[reg]] = reg
        return table[reg]

    def source(t, value):
        if value in s.time and t == s.done(value):
            op = s.program.by_name[value]
            return ucode.SEL_RECIP if op.kind == "rcp" else ucode.SEL_PIPE + s.pipe[value]
        return ucode.SEL_PORT + port(t, value)

    for op in s.program.ops:
        t = s.time[op.name]
        w = word_at(t)
        if op.kind == "rcp":
            if w["rcp_en"][0]:
                raise ScheduleError(f"two reciprocals in cycle {t}")
            w["rcp_en"][0] = 1
            w["rcp_src"][0] = source(t, op.a)
            w["rcp_slot"][0] = built.slot[op.name]
            w["rcp_stage"][0] = built.stage(s.done(op.name))
            continue
        p = s.pipe[op.name]
        if w["mac_en"][p]:
            raise ScheduleError(f"pipe {p} issues twice in cycle {t}")
        w["mac_en"][p] = 1
        w["a_sel"][p] = source(t, op.a)
        w["b_sel"][p] = source(t, op.b)
        if op.c is not None:
            if s.done(op.c) != t:
                raise ScheduleError(f"{op.name} takes its addend off the bypass too late")
            w["c_sel"][p] = ucode.SEL_PIPE + s.pipe[op.c]
        w["neg"][p] = int(op.neg)
        w["shift"][p] = op.shift
        slots = {built.slot[name] for name in op.slots()}
        if len(slots) > 1:
            raise ScheduleError(f"{op.name} needs two slots")
        if op.dyn:
            w["dyn"][p] = 1
        if op.pred:
            w["pred"][p] = 1 + op.pred[1]
        if slots:
            w["slot"][p] = slots.pop()
        if op.out is not None:
            capture = s.done(op.name)
            cw = word_at(capture)
            if cw["out_en"][0]:
                raise ScheduleError(f"two captures in cycle {capture}")
            cw["out_en"][0] = 1
            cw["out_idx"][0] = op.out
            cw["out_src"][0] = ucode.SEL_PIPE + p
            cw["out_stage"][0] = built.stage(capture)

    # Tile mark. A slope is checked four cycles after its issue and a watched sum five
    # cycles after. The mark is cleared with the first check of a tile and is seen from
    # the cycle after each check, so every operation that it skips must issue after the
    # last check and before the next tile's first one.
    checked = sorted([(s.time[op.name] + 4, s.pipe[op.name], "lim_en")
                      for op in s.program.ops if op.limit]
                     + [(s.time[op.name] + 5, s.pipe[op.name], "sat_en")
                        for op in s.program.ops if op.watch])
    if checked:
        for t, p, field in checked:
            w = word_at(t)
            if w[field][p]:
                raise ScheduleError(f"two checks of pipe {p} in cycle {t}")
            w[field][p] = 1
        word_at(checked[0][0])["lim_clr"][0] = 1
        first, last = checked[0][0], checked[-1][0]
        if ii and last - first >= ii:
            raise ScheduleError(f"a tile's checks span cycles {first} to {last}, more than II")
        for op in s.program.ops:
            if op.pred and not op.pred[1]:
                t = s.time[op.name]
                if not last < t <= first + (ii or 10 ** 6):
                    raise ScheduleError(f"{op.name} issues in cycle {t}, outside the mark's "
                                        f"cycles {last + 1} to {first + (ii or 0)}")

    for value, reg in built.register.items():
        if value in s.row_registers:
            continue
        if s.is_input(value):
            t = s.input_write[value]
            kind, index = ucode.WR_INPUT, input_words[value]
        else:
            t = s.done(value)
            op = s.program.by_name[value]
            kind = ucode.WR_RECIP if op.kind == "rcp" else ucode.WR_PIPE + s.pipe[value]
            index = 0
        w = word_at(t)
        free = [k for k in range(WRITE_PORTS) if not w["wr_en"][k]]
        if not free:
            raise ScheduleError(f"more than {WRITE_PORTS} writes in cycle {t}")
        k = free[0]
        w["wr_en"][k] = 1
        w["wr_addr"][k] = reg
        w["wr_src"][k] = kind
        w["wr_in"][k] = index
        w["wr_stage"][k] = built.stage(t)
    return words
