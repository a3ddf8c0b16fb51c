#!/usr/bin/env python3
"""Edit list of an ECO from the synthesized netlists before and after the change."""

import argparse
import collections
import gzip
import hashlib
import os
import re
import sys

MASTER_FUNCTION = re.compile(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);\s*$")
INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
LIBERTY_GROUP = re.compile(r"^\s*(cell|pin)\s*\(\s*(\S+?)\s*\)\s*\{")
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')


class EditError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def function_of(master):
    match = MASTER_FUNCTION.match(master)
    return match.group(1) if match else master


def read_lef(paths):
    """Pin directions and class of every cell."""
    directions = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions[macro] = {}
                elif fields[0] == "CLASS" and macro and pin is None and macro not in classes:
                    classes[macro] = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions, classes


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise EditError(f"concatenation not closed: {text[:60]}")
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Netlist:
    def __init__(self, path, lef):
        self.directions, self.classes = lef
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self._read(path, self.directions)

    def _read(self, path, directions):
        current = None
        header = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if current is None:
                    if header or text.startswith("module "):
                        header = not text.endswith(");")
                        continue
                    if not text or text.startswith(("/*", "//")) or text == "endmodule":
                        continue
                    declaration = DECLARATION.match(line)
                    if declaration:
                        kind, msb, lsb, names = declaration.groups()
                        for name in names.split(","):
                            name = clean(name)
                            if msb is not None:
                                self.widths[name] = (int(msb), int(lsb))
                            if kind != "wire":
                                self.ports[name] = kind
                        continue
                    head = INSTANCE_HEAD.match(line)
                    if head and head.group(1) != "module":
                        master, name = head.group(1), clean(head.group(2))
                        if master not in directions:
                            raise EditError(f"{path}:{number}: cell {master} is in no LEF")
                        current = (master, name, {})
                        continue
                    raise EditError(f"{path}:{number}: line not understood: {text[:80]}")
                if text == ");":
                    self._add(*current, directions)
                    current = None
                    continue
                pin = PIN.match(line)
                if not pin:
                    raise EditError(f"{path}:{number}: line not understood: {text[:80]}")
                current[2][pin.group(1)] = split_nets(pin.group(2))
        if current is not None:
            raise EditError(f"{path}: instance {current[1]} not closed")
        if not self.cells:
            raise EditError(f"{path}: no cells")

    def _bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def _add(self, master, name, connections, directions):
        pins = {}
        for pin, nets in connections.items():
            bits = [bit for net in nets for bit in self._bits(net)]
            if len(bits) == 1 and pin in directions[master]:
                pins[pin] = bits[0]
                continue
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        self.cells[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise EditError(f"{self.path}: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in self.drivers:
                    raise EditError(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name]
        if self.classes.get(master) == "BLOCK":
            return "macro"
        function = function_of(master)
        if function.startswith(("DFF", "SDF")):
            return "register"
        if function.startswith("ICG"):
            return "gate"
        if function.startswith("TIE"):
            return "tie"
        if function.startswith(("BUF", "HB")):
            return "buffer"
        return "logic"

    def inputs(self, name):
        master = self.cells[name]
        return [(pin, net) for pin, net in sorted(self.pins[name].items())
                if self.directions[master].get(pin) != "OUTPUT"]

    def input_ports(self):
        return [bit for name, kind in self.ports.items() if kind == "input" for bit in self._bits(name)]

    def output_ports(self):
        return [bit for name, kind in self.ports.items() if kind == "output" for bit in self._bits(name)]


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions on their pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                head = LIBERTY_GROUP.match(line)
                if head:
                    kind, name = head.groups()
                    if kind == "cell":
                        cell, pin = name.strip('"'), None
                        functions.setdefault(cell, {})
                    else:
                        pin = name.strip('"')
                    continue
                function = LIBERTY_FUNCTION.match(line)
                if function and cell and pin:
                    text = function.group(1)
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
                        raise EditError(f"{path}: function of {cell}/{pin} not understood: {text}")
                    functions[cell][pin] = expression
    return functions


class Signatures:
    # Synthesis restructures logic that did not change, so cones are compared by
    # function, not by their cells: every leaf (register, port, macro, clock gate)
    # takes the same pseudo-random word in both netlists, and two nets with equal
    # words are taken as equal. A false match is possible in principle, so the routed
    # netlist is proved against the patched RTL afterwards.
    WIDTH = 1024

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.memo = {}
        self.inputs = set(netlist.input_ports())
        self.mask = (1 << self.WIDTH) - 1
        self.compiled = {}
        self.functions = functions

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net in self.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind in ("register", "macro", "gate"):
            return (kind, name, pin)
        return None

    def random_word(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        seed = repr(leaf).encode()
        blocks = []
        for index in range(self.WIDTH // 512):
            blocks.append(hashlib.blake2b(seed + bytes([index]), digest_size=64).digest())
        return int.from_bytes(b"".join(blocks), "little")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise EditError(f"no function for {master}/{pin} in the Liberty files")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            if expression.strip() in ("0", "1"):
                constant = self.mask if expression.strip() == "1" else 0
                self.compiled[key] = ([], lambda: constant)
            else:
                self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
        return self.compiled[key]

    def net(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.memo[net] = self.random_word(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[net]
            pending = [source for _, source in self.netlist.inputs(name) if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            names, function = self.function(self.netlist.cells[name], pin)
            values = dict(self.netlist.inputs(name))
            missing = [n for n in names if n not in values]
            if missing:
                raise EditError(f"cell {name} leaves input {missing[0]} open")
            self.memo[net] = function(*(self.memo[values[n]] for n in names)) & self.mask
        return self.memo[start]

    def digest(self, net):
        return hashlib.blake2b(self.net(net).to_bytes(self.WIDTH // 8, "little"), digest_size=12).hexdigest()

    def cone(self, start):
        """Cells between a net and its leaves."""
        cells = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)
            name, _ = self.netlist.drivers[net]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(source for _, source in self.netlist.inputs(name))
        return cells


def endpoints(netlist, hasher):
    """Hash of every endpoint: register and clock gate inputs, macro inputs, output ports."""
    found = {}
    for name, master in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro", "gate"):
            continue
        for pin, net in netlist.inputs(name):
            found[(kind, name, pin)] = (function_of(master) if kind != "macro" else master, hasher.digest(net), net)
    for port in netlist.output_ports():
        if port in netlist.drivers or port in netlist.input_ports():
            found[("port", port, "")] = ("port", hasher.digest(port), port)
    return found


def registers_of(netlist):
    return {name for name in netlist.cells if netlist.kind(name) == "register"}


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


# fewest ones or zeros in the word of a net that may be reused
RARE = 64


def routed_instances(path):
    """Instance names of a routed netlist; the layout may have removed or renamed gates."""
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    if not names:
        raise EditError(f"no instance found in {path}")
    return names


def compare(old, new, functions, reuse=True, neighbours=32, routed=None):
    old_hasher, new_hasher = Signatures(old, functions), Signatures(new, functions)
    old_ends, new_ends = endpoints(old, old_hasher), endpoints(new, new_hasher)

    gone = sorted(set(old_ends) - set(new_ends))
    if gone:
        raise EditError(f"{len(gone)} endpoints of the old netlist are not in the patched one, such as {gone[0]}")
    added = sorted(set(new_ends) - set(old_ends))
    changed = sorted(key for key in old_ends if key in new_ends and old_ends[key][:2] != new_ends[key][:2])

    new_registers = sorted({key[1] for key in added if key[0] == "register"})
    for key in added + changed:
        if key[0] != "register" or key[2] not in ("D", "CLK"):
            raise EditError(f"the ECO handles register data and clock pins only, not {key}")
        if key in changed and old_ends[key][0] != new_ends[key][0]:
            raise EditError(f"register {key[1]} changes its cell from {old_ends[key][0]} to {new_ends[key][0]}")
        if key in changed and key[2] == "CLK":
            raise EditError(f"register {key[1]} changes its clock")

    edits = [key for key in added + changed if key[2] == "D"]

    # Old cells that only the changed cones reach; the rest stay.
    kept = set()
    changed_d = {key for key in changed if key[2] == "D"}
    for key, (_, _, net) in old_ends.items():
        if key not in changed_d:
            kept |= old_hasher.cone(net)
    old_cone = set()
    for key in changed_d:
        old_cone |= old_hasher.cone(old_ends[key][2])
    sweep = sorted(old_cone - kept)

    # A copied cone stops at a net of the old netlist that stays and has the same
    # signature, and takes that net from the database. Buffers are passed over, since
    # the layout may have removed them.
    reusable = {}
    if reuse:
        for net, value in old_hasher.memo.items():
            driver = old.drivers.get(net)
            if driver is None or old_hasher.leaf(net) is not None:
                continue
            if routed is not None and driver[0] not in routed:
                continue
            # A net that is nearly always 0 or 1 on random words, such as a wide
            # decode, can share its word with an unrelated net, so it is copied.
            ones = bin(value).count("1")
            if not RARE <= ones <= Signatures.WIDTH - RARE:
                continue
            if driver[0] in kept and old.kind(driver[0]) == "logic":
                reusable.setdefault(value, driver)

    cone_cells = set()
    leaves = {}
    stack = [new_ends[key][2] for key in edits]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = new_hasher.leaf(net)
        if leaf is None and new_hasher.memo[net] in reusable:
            leaf = ("net", *reusable[new_hasher.memo[net]])
        if leaf is not None:
            leaves[net] = leaf
            continue
        name, _ = new.drivers[net]
        cone_cells.add(name)
        stack.extend(source for _, source in new.inputs(name))

    for net, leaf in leaves.items():
        if leaf[0] == "undriven":
            raise EditError(f"cone leaf {net} has no driver in the patched netlist")
        if leaf[0] in ("register", "macro", "gate", "net") and leaf[1] not in old.cells and leaf[1] not in new_registers:
            raise EditError(f"cone leaf {net} comes from {leaf[1]}, which is neither old nor a new register")

    # Each new register takes the clock of old registers on the same clock net, the
    # ones nearest by name first.
    clock_of = {}
    old_registers = sorted(registers_of(old))
    for name in new_registers:
        clock_hash = new_ends[("register", name, "CLK")][1]
        siblings = [other for other in old_registers if old_ends[("register", other, "CLK")][1] == clock_hash]
        if not siblings:
            raise EditError(f"new register {name} has a clock that no old register has")
        siblings.sort(key=lambda other: (-common_prefix(name, other), other))
        clock_of[name] = siblings[:neighbours]

    return {
        "changed": sorted(changed_d),
        "new_registers": new_registers,
        "clock_of": clock_of,
        "edits": edits,
        "cone_cells": sorted(cone_cells),
        "leaves": leaves,
        "sweep": sweep,
        "old_ends": old_ends,
        "new_ends": new_ends,
        "old_cone": old_cone,
    }


def quoted(name):
    """A Tcl word that keeps the name as it is."""
    return "{" + name + "}"


def write_edits(path, old, new, result, prefix):
    with open(path, "w") as out:
        out.write(f"# Generated by eco/netlist_diff.py from {old.path} and {new.path}; do not edit.\n")
        for key in result["changed"]:
            out.write(f"changed {quoted(key[1])} {quoted(key[2])} {quoted(result['new_ends'][key][2])}\n")
        for name in result["new_registers"]:
            master = new.cells[name]
            out.write(f"register {quoted(name)} {master} {quoted(new.pins[name]['D'])} {quoted(new.pins[name]['QN'])} "
                      f"{{{' '.join(quoted(s) for s in result['clock_of'][name])}}}\n")
        for net, leaf in sorted(result["leaves"].items()):
            if leaf[0] == "const":
                out.write(f"leaf {quoted(net)} const {leaf[1]}\n")
            elif leaf[0] == "port":
                out.write(f"leaf {quoted(net)} port {quoted(leaf[1])}\n")
            else:
                out.write(f"leaf {quoted(net)} {leaf[0]} {quoted(leaf[1])} {quoted(leaf[2])}\n")
        for name in result["cone_cells"]:
            # an output whose net is taken from the database stays open
            outputs = {pin for pin, direction in new.directions[new.cells[name]].items() if direction == "OUTPUT"}
            pins = " ".join(f"{pin} {quoted('-' if pin in outputs and net in result['leaves'] else net)}"
                            for pin, net in sorted(new.pins[name].items()))
            out.write(f"cell {quoted(prefix + name)} {new.cells[name]} {{{pins}}}\n")
        for name in result["sweep"]:
            out.write(f"sweep {quoted(name)} {old.cells[name]}\n")


def summary(old, new, result):
    lines = []
    lines.append(f"netlist diff: {len(result['old_ends'])} endpoints before, {len(result['new_ends'])} after, "
                 f"{len(result['changed'])} changed, {len(result['new_registers'])} new registers")
    for key in result["changed"]:
        lines.append(f"netlist diff: changed {key[1]}/{key[2]}")
    for name in result["new_registers"]:
        lines.append(f"netlist diff: new register {name} ({new.cells[name]}), clock as {result['clock_of'][name][0]}")
    masters = collections.Counter(new.cells[name] for name in result["cone_cells"])
    lines.append(f"netlist diff: {len(result['cone_cells'])} cone cells to copy, {len(result['leaves'])} leaves, "
                 f"{len(result['sweep'])} old cells to sweep of {len(result['old_cone'])} in the old cones")
    lines.append("netlist diff: cone cells by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of copied cells")
    parser.add_argument("--out", required=True, help="edit list to write")
    parser.add_argument("--routed", help="routed netlist; only its gates' nets are reused")
    parser.add_argument("--copy-all", action="store_true",
                        help="copy whole cones down to registers and ports, reusing no old net")
    parser.add_argument("--max-changed", type=int, default=0,
                        help="fail when more endpoints than this change (0: no bound)")
    args = parser.parse_args(argv)

    try:
        for path in [args.old, args.new, *args.lef, *args.liberty]:
            if not os.path.isfile(path):
                raise EditError(f"no such file: {path}")
        lef = read_lef(args.lef)
        old = Netlist(args.old, lef)
        new = Netlist(args.new, lef)
        routed = routed_instances(args.routed) if args.routed else None
        result = compare(old, new, read_functions(args.liberty), reuse=not args.copy_all,
                         routed=routed)
        if not result["edits"]:
            raise EditError("the netlists have no endpoint that differs")
        if args.max_changed and len(result["edits"]) > args.max_changed:
            raise EditError(f"{len(result['edits'])} endpoints differ, more than the bound of {args.max_changed}")
        write_edits(args.out, old, new, result, args.prefix)
    except EditError as error:
        print(f"netlist diff: FAIL: {error}")
        return 1
    for line in summary(old, new, result):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
