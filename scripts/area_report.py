#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit, class and register, as reStructuredText."""

import argparse
import collections
import gzip
import re
import sys


class ReportError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\{|\}|\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\barea\s*:\s*([-+.\deE]+)\s*;?'
    r'|\b(ff|latch|memory|clock_gating_integrated_cell)\b\s*[(:]'
    r'|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"'
)


class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.kinds = set()
        self.pins = []
        self.functions = {}

    def repeater(self):
        """buffer or inverter, by the function of its one output of its one input"""
        inputs = [pin for pin in self.pins if pin not in self.functions]
        if len(self.functions) != 1 or len(inputs) != 1:
            return None
        function = next(iter(self.functions.values())).replace(" ", "")
        if function.strip("()") == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], "(!" + inputs[0] + ")", "!(" + inputs[0] + ")"):
            return "inverter"
        return None

    def is_constant(self):
        return bool(self.functions) and all(f.strip() in ("0", "1") for f in self.functions.values())


def read_liberty(path, masters):
    text = re.sub(r"/\*.*?\*/", "", open_text(path), flags=re.S)
    if not re.search(r"^\s*library\s*\(", text, re.M):
        raise ReportError(f"{path}: no library group")
    depth = 0
    master = None
    cell_depth = None
    pin = None
    pin_depth = None
    count = 0
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
            continue
        if token == "}":
            depth -= 1
            if pin is not None and depth < pin_depth:
                pin = None
            if master is not None and depth < cell_depth:
                if master.area is None:
                    raise ReportError(f"{path}: cell {master.name} has no area")
                masters.setdefault(master.name, master)
                master = None
            continue
        cell, area, kind, pin_name, function = match.groups()
        if cell is not None:
            master = Master(cell)
            cell_depth = depth + 1
            count += 1
        elif master is None:
            continue
        elif area is not None and depth == cell_depth:
            master.area = float(area)
        elif kind is not None and depth == cell_depth:
            master.kinds.add(kind)
        elif pin_name is not None and depth == cell_depth:
            pin = pin_name
            pin_depth = depth + 1
            master.pins.append(pin)
        elif function is not None and pin is not None and depth == pin_depth:
            master.functions[pin] = function
    if depth != 0:
        raise ReportError(f"{path}: unbalanced braces")
    if not count:
        raise ReportError(f"{path}: no cells")


def read_lef(path, sizes):
    text = open_text(path)
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
        if not size or not kind:
            raise ReportError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
        sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())


# Verilog

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][\da-fA-FxXzZ_]+|\d+)|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<mark>[()\[\]{},;:.#=])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "assign"}


def tokens_of(path, text):
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(0)
        if kind == "escaped":
            value, kind = value[1:], "word"
        yield kind, value, match.start()
    if position != len(text):
        raise ReportError(f"{path}:{line_of(text, position)}: cannot read {text[position:position + 20]!r}")


def read_netlist(path):
    """Instance name to master, in file order, of the one flat module."""
    text = open_text(path)
    tokens = list(tokens_of(path, text))
    cells = {}
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise ReportError(f"{path}:{line_of(text, position)}: {message}")

    def skip_statement():
        nonlocal index
        while index < len(tokens) and tokens[index][1] != ";":
            index += 1
        if index == len(tokens):
            fail("statement without ';'")
        index += 1

    def skip_group():
        nonlocal index
        depth = 0
        while index < len(tokens):
            value = tokens[index][1]
            index += 1
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return
        fail("unbalanced parentheses")

    modules = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if value != "module":
            fail(f"expected module, found {value!r}")
        modules += 1
        if modules > 1:
            fail("more than one module; the netlist must be flat")
        index += 1
        skip_statement()
        while True:
            if index == len(tokens):
                fail("module without endmodule")
            kind, value, _ = tokens[index]
            if value == "endmodule":
                index += 1
                break
            if value in DECLARATIONS:
                skip_statement()
                continue
            if kind != "word" or index + 2 >= len(tokens):
                fail(f"cannot read statement at {value!r}")
            master = value
            index += 1
            if tokens[index][1] == "#":
                index += 1
                skip_group()
            if tokens[index][0] != "word" or tokens[index + 1][1] != "(":
                fail(f"cannot read instance of {master}")
            name = tokens[index][1]
            index += 1
            skip_group()
            if index == len(tokens) or tokens[index][1] != ";":
                fail(f"instance {name}: expected ';'")
            index += 1
            if name in cells:
                fail(f"instance {name} appears twice")
            cells[name] = master
    if not modules:
        raise ReportError(f"{path}: no module")
    if not cells:
        raise ReportError(f"{path}: no cell instances")
    return cells


def read_def_components(path):
    text = open_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReportError(f"{path}: no COMPONENTS section")
    components = {}
    for line in section.group(2).split(";"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", line)
        if not match:
            raise ReportError(f"{path}: cannot read component {line[:60]!r}")
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(section.group(1)):
        raise ReportError(f"{path}: {len(components)} components read of {section.group(1)}")
    return components


# Units, from the layout settings

def read_unit_patterns(path):
    text = open_text(path)
    match = re.search(r"^set unit_patterns \{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise ReportError(f"{path}: no unit_patterns")
    words = re.findall(r"\{([^{}]*)\}|(\S+)", match.group(1))
    words = [braced or bare for braced, bare in words]
    if not words or len(words) % 2:
        raise ReportError(f"{path}: unit_patterns is not a list of unit and pattern pairs")
    return [(words[i], re.compile(words[i + 1])) for i in range(0, len(words), 2)]


# Cells that an ECO adds carry its prefix ahead of the name they were synthesized with.
ECO_PREFIX = re.compile(r"^eco\d+_")


def unit_of(name, patterns):
    name = ECO_PREFIX.sub("", name)
    for unit, pattern in patterns:
        if pattern.search(name):
            return unit
    return "top"


def multiplier_instances(rtl_files, module):
    names = set()
    for path in rtl_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open_text(path), flags=re.S)
        for match in re.finditer(rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
            names.add(match.group(1))
    if not names:
        raise ReportError(f"no instance of {module} in the RTL")
    return names


# Classes

# Names the layout gives to the cells it adds, each with the kind of master it may have
ADDED_NAMES = [
    ("clock tree buffers and inverters", re.compile(r"^(clkbuf_|clktap_macro_\d+$|clkbuf_macro_\d+$)"), "repeater"),
    ("hold buffers", re.compile(r"^(hold\d+|port_hold\d+|eco\d+_port_hold\d+)$"), "buffer"),
    ("port buffers", re.compile(r"^(input\d+|output\d+|scan_\w+_buffer_?\d+)$"), "buffer"),
    ("repair buffers and inverters", re.compile(r"^(rebuffer|load_slew|max_cap|max_length|fanout|split|wire)\d+$"), "repeater"),
    ("logic rebuilt by timing repair", re.compile(r"^remap\d+$"), "logic"),
]
# Spare cells, spare_<unit>_<group>_<cell>_<count>, form one class, their flops and
# tie cells included.
SPARE_NAME = re.compile(r"^spare_\w+_\d+_[A-Za-z0-9]+_\d+$")
# Synthesized cells are _123_ at the top or inside a kept hierarchy. Kit cells that the
# RTL instantiates (the reset synchronizers' gates) keep their instance name u_*.
SYNTHESIZED_NAME = re.compile(r"^([^.]+\.)*(_\d+_|u_\w+)$")
ARITHMETIC_MASTER = re.compile(r"^(FA|HA|MAJ)")
XOR_MASTER = re.compile(r"^X(N)?OR")

CLASS_ORDER = [
    "scan flops", "plain flops", "latches", "clock gates (ICG)", "multiplier cells",
    "adder cells outside the multipliers", "muxes", "buffers and inverters from synthesis", "other logic",
    "logic rebuilt by timing repair", "repair buffers and inverters", "hold buffers",
    "clock tree buffers and inverters", "port buffers", "tie cells", "spare cells", "taps", "fill", "macros",
]
PHYSICAL_CLASSES = ("taps", "fill")


def class_of(name, master, multipliers):
    if SPARE_NAME.match(name):
        return "spare cells"
    if "memory" in master.kinds:
        return "macros"
    if "clock_gating_integrated_cell" in master.kinds:
        return "clock gates (ICG)"
    if "ff" in master.kinds:
        return "scan flops" if {"SE", "SI"} <= set(master.pins) else "plain flops"
    if "latch" in master.kinds:
        return "latches"
    if master.is_constant():
        return "tie cells"
    repeater = master.repeater()
    for label, pattern, kind in ADDED_NAMES:
        if not pattern.search(name):
            continue
        fits = {"buffer": repeater == "buffer", "repeater": repeater is not None, "logic": True}
        return label if fits[kind] else None
    if not SYNTHESIZED_NAME.match(ECO_PREFIX.sub("", name)):
        return None
    scopes = set(re.sub(r"\[\d+\]", "", part) for part in name.split(".")[:-1])
    if ARITHMETIC_MASTER.match(master.name):
        return "multiplier cells" if scopes & multipliers else "adder cells outside the multipliers"
    if XOR_MASTER.match(master.name) and scopes & multipliers:
        return "multiplier cells"
    if master.name.startswith("MUX"):
        return "muxes"
    if repeater:
        return "buffers and inverters from synthesis"
    return "other logic"


# Register groups: bit indexes and the synthesized flop's suffix come off the last
# name, and generate indexes in the path become [*].
def register_of(name):
    path = ECO_PREFIX.sub("", name).split(".")
    last = re.sub(r"\$[^.]*$", "", path[-1])
    last = re.sub(r"(\[\d+\])+$", "", last)
    copies = tuple(re.findall(r"\[(\d+)\]", ".".join(path[:-1])))
    group = ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in path[:-1]] + [last])
    return group, copies


# Tables

def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return "\n".join(lines)


class Account:
    def __init__(self, cells, masters, patterns, multipliers, physical):
        self.cells = {}
        self.units = collections.OrderedDict((unit, [0, 0.0, 0, 0.0]) for unit, _ in patterns)
        self.units["top"] = [0, 0.0, 0, 0.0]
        self.units["spares"] = [0, 0.0, 0, 0.0]
        self.classes = collections.OrderedDict((label, [0, 0.0]) for label in CLASS_ORDER)
        self.registers = {}
        missing = sorted({master for master in cells.values() if master not in masters})
        if missing:
            raise ReportError(f"masters without a Liberty view ({len(missing)}): {', '.join(missing[:10])}")
        unclassified = []
        for name, master_name in cells.items():
            master = masters[master_name]
            label = class_of(name, master, multipliers)
            if label is None:
                unclassified.append(f"{name} ({master_name})")
                continue
            self.classes[label][0] += 1
            self.classes[label][1] += master.area
            if label == "macros":
                continue
            unit = "spares" if label == "spare cells" else unit_of(name, patterns)
            entry = self.units[unit]
            entry[0] += 1
            entry[1] += master.area
            if label in ("scan flops", "plain flops"):
                entry[2] += 1
                entry[3] += master.area
                group, copies = register_of(name)
                register = self.registers.setdefault(group, [set(), set(), 0, 0.0])
                register[0].add(unit)
                register[1].add(copies)
                register[2] += 1
                register[3] += master.area
        if unclassified:
            raise ReportError(f"cells that fit no class rule ({len(unclassified)}): {', '.join(unclassified[:10])}")
        for label, (count, size) in physical.items():
            self.classes[label] = [count, size]
        self.cell_count = sum(entry[0] for entry in self.units.values())
        self.cell_area = sum(entry[1] for entry in self.units.values())


# Taps and fill are only in the DEF, and have no Liberty view, so their area is the LEF
# size. The rest of the DEF must be the netlist's cells.
def physical_cells(components, cells, sizes):
    totals = {label: [0, 0.0] for label in PHYSICAL_CLASSES}
    others = 0
    for name, master in components.items():
        if master not in sizes:
            raise ReportError(f"DEF master {master} is in no LEF")
        size, kind = sizes[master]
        if kind[:2] == ["CORE", "WELLTAP"]:
            label = "taps"
        elif kind[:2] == ["CORE", "SPACER"]:
            label = "fill"
        else:
            others += 1
            if cells.get(name) != master:
                raise ReportError(f"DEF component {name} ({master}) is not so in the netlist")
            continue
        totals[label][0] += 1
        totals[label][1] += size
    if others != len(cells):
        raise ReportError(f"the DEF places {others} cells but taps and fill, the netlist has {len(cells)}")
    return totals


def report(args):
    masters = {}
    for path in args.liberty:
        read_liberty(path, masters)
    sizes = {}
    for path in args.lef:
        read_lef(path, sizes)
    patterns = read_unit_patterns(args.settings)
    multipliers = multiplier_instances(args.rtl, args.multiplier_module)
    cells = read_netlist(args.netlist)
    physical = {}
    if args.def_file:
        if not sizes:
            raise ReportError("a DEF needs the LEF views for its taps and fill")
        physical = physical_cells(read_def_components(args.def_file), cells, sizes)
    account = Account(cells, masters, patterns, multipliers, physical)
    out = []

    # totals
    rows = [["Standard cells of the netlist", number(account.cell_count), f"{account.cell_area:,.3f}"]]
    for label in PHYSICAL_CLASSES + ("macros",):
        if label in physical or label == "macros":
            count, size = account.classes[label]
            rows.append([label.capitalize(), number(count), f"{size:,.3f}"])
    out.append(list_table(f"Cells of ``{args.title}``", ["Cells", "Count", "Area (um2)"], rows))
    if sizes:
        used = sorted(set(cells.values()))
        differ = [f"``{name}`` ({masters[name].area:g} against {sizes[name][0]:g})" for name in used
                  if name in sizes and abs(masters[name].area - sizes[name][0]) > 1e-6]
        unsized = [name for name in used if name not in sizes]
        if unsized:
            raise ReportError(f"masters of the netlist in no LEF ({len(unsized)}): {', '.join(unsized[:10])}")
        out.append(f"The Liberty area equals the LEF size for {len(used) - len(differ)} of the {len(used)} masters"
                   + (f" of the netlist, but not for {', '.join(differ)}." if differ else " of the netlist.") + "\n")

    # units
    rows = []
    for unit, (count, size, flops, flop_area) in account.units.items():
        if not count:
            continue
        rows.append([f"``{unit}``", number(count), area(size), share(size, account.cell_area),
                     number(flops), area(flop_area), share(flop_area, size)])
    flops = sum(entry[2] for entry in account.units.values())
    flop_area = sum(entry[3] for entry in account.units.values())
    rows.append(["Total", number(account.cell_count), area(account.cell_area), share(account.cell_area, account.cell_area),
                 number(flops), area(flop_area), share(flop_area, account.cell_area)])
    out.append(list_table(f"Standard cells of ``{args.title}`` by unit",
                          ["Unit", "Cells", "Area (um2)", "Share of area", "Flops", "Flop area (um2)", "Flop share of unit"],
                          rows))

    # classes
    rows = []
    for label, (count, size) in account.classes.items():
        if label in PHYSICAL_CLASSES and label not in physical:
            continue
        counted = label not in PHYSICAL_CLASSES and label != "macros"
        rows.append([label[0].upper() + label[1:], number(count), area(size),
                     share(size, account.cell_area) if counted else "-"])
    rows.append(["Standard cells of the netlist", number(account.cell_count), area(account.cell_area), "100.0%"])
    out.append(list_table(f"Cells of ``{args.title}`` by class", ["Class", "Cells", "Area (um2)", "Share of area"], rows))

    # flops against a NAND2
    scan, plain = account.classes["scan flops"], account.classes["plain flops"]
    reference = [masters[name] for name in (args.reference_gate, args.reference_flop) if name in masters]
    if len(reference) != 2:
        raise ReportError(f"no Liberty view of {args.reference_gate} or {args.reference_flop}")
    rows = [
        [f"``{args.reference_gate}``", "", area3(reference[0].area), "1.00"],
        [f"``{args.reference_flop}``", "", area3(reference[1].area), f"{reference[1].area / reference[0].area:.2f}"],
        ["Flops", number(scan[0] + plain[0]), area(scan[1] + plain[1]),
         f"{share(scan[0] + plain[0], account.cell_count)} of cells, {share(scan[1] + plain[1], account.cell_area)} of area"],
    ]
    out.append(list_table(f"Flops of ``{args.title}``", ["", "Cells", "Area (um2)", "Against a NAND2, or share"], rows))

    # registers
    groups = sorted(account.registers.items(), key=lambda item: (-item[1][3], item[0]))
    rows = []
    for rank, (group, (units, copies, bits, size)) in enumerate(groups[:args.registers], 1):
        rows.append([str(rank), f"``{group}``", ", ".join(f"``{unit}``" for unit in sorted(units)),
                     number(len(copies)), number(bits), area(size), share(size, account.cell_area)])
    listed_bits = sum(item[1][2] for item in groups[:args.registers])
    listed_area = sum(item[1][3] for item in groups[:args.registers])
    rows.append(["", f"{min(args.registers, len(groups))} of {number(len(groups))} groups", "", "",
                 number(listed_bits), area(listed_area), share(listed_area, account.cell_area)])
    out.append(list_table(f"Largest register groups of ``{args.title}``",
                          ["", "Register", "Unit", "Copies", "Bits", "Area (um2)", "Share of area"], rows))

    # growth from a baseline netlist
    if args.baseline:
        base_cells = read_netlist(args.baseline)
        base = Account(base_cells, masters, patterns, multipliers, {})
        rows = []
        for unit in account.units:
            then, now = base.units[unit], account.units[unit]
            if not then[0] and not now[0]:
                continue
            rows.append([f"``{unit}``", number(then[0]), number(now[0]), f"{now[0] - then[0]:+,}",
                         area(then[1]), area(now[1]), f"{now[1] - then[1]:+,.1f}", f"{now[3] - then[3]:+,.1f}"])
        flops_then = sum(entry[3] for entry in base.units.values())
        flops_now = sum(entry[3] for entry in account.units.values())
        rows.append(["Total", number(base.cell_count), number(account.cell_count), f"{account.cell_count - base.cell_count:+,}",
                     area(base.cell_area), area(account.cell_area), f"{account.cell_area - base.cell_area:+,.1f}",
                     f"{flops_now - flops_then:+,.1f}"])
        out.append(list_table(f"Standard cells by unit, ``{args.baseline_title}`` to ``{args.title}``",
                              ["Unit", "Cells before", "Cells after", "Change", "Area before (um2)", "Area after (um2)",
                               "Change (um2)", "Of which flops (um2)"], rows))
    return "\n".join(out)


def area3(value):
    return f"{value:.5f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, to find the multiplier instances")
    parser.add_argument("--multiplier-module", default="rpu_booth_mul")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for taps and fill")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--baseline", help="an earlier netlist of the design, for growth by unit")
    parser.add_argument("--baseline-title", default="baseline")
    parser.add_argument("--title", default="netlist")
    parser.add_argument("--registers", type=int, default=40)
    parser.add_argument("--reference-gate", default="NAND2x1_ASAP7_75t_R")
    parser.add_argument("--reference-flop", default="SDFHx1_ASAP7_75t_R")
    args = parser.parse_args()
    try:
        print(report(args))
    except ReportError as error:
        print(f"area report: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
