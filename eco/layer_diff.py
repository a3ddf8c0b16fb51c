#!/usr/bin/env python3
"""Wires, vias and patches of two DEFs compared layer by layer: the masks that a change
in metal touches, and the nets on each."""

import argparse
import re
import sys

TECH_VIA = re.compile(r"^VIA(\d)(\d)")


def read_vias(lines):
    layers = {}
    name = None
    for line in lines:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = set()
        if name is None:
            continue
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[name].update(found.groups())
        layers[name].update(re.findall(r"\+ RECT (\S+)", line))
    return layers


def tech_via_layers(name):
    match = TECH_VIA.match(name)
    if not match:
        return None
    low, high = int(match.group(1)), int(match.group(2))
    return {f"M{low}", f"V{low}", f"M{high}"}


def read_def(path):
    """Shapes of every net, as (layer, shape) pairs, with the net that owns each."""
    with open(path) as handle:
        text = handle.read().splitlines()
    sections = {}
    current = None
    for line in text:
        match = re.match(r"^(VIAS|SPECIALNETS|NETS)\s+\d+", line)
        if match:
            current = match.group(1)
            sections[current] = []
            continue
        if current and line.startswith("END " + current):
            current = None
            continue
        if current:
            sections[current].append(line)
    vias = read_vias(sections.get("VIAS", []))
    shapes = {}
    for kind in ("NETS", "SPECIALNETS"):
        net = None
        statement = []
        for line in sections.get(kind, []):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            match = re.match(r"^\s*-\s+(\S+)", body)
            if not match:
                continue
            net = match.group(1)
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", body)[1:]:
                add_part(part, net, vias, shapes)
    return shapes


def add_part(part, net, vias, shapes):
    tokens = part.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        return
    layer = tokens[0]
    index = 1
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else values[0]
            y = previous[1] if values[1] == "*" else values[1]
            points.append((x, y))
            index += 1
            continue
        if token == "RECT":
            rect = tuple(tokens[index + 2:index + 6])
            shapes.setdefault((layer, ("patch", points[-1], rect)), set()).add(net)
            index += 8
            continue
        if token in ("+", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "VIRTUAL", "ROUTED", ";"):
            index += 2 if token in ("SHAPE", "STYLE", "MASK", "TAPERRULE") else 1
            continue
        if re.match(r"^-?\d+$", token):
            index += 1
            continue
        # a via at the last point
        via_layers = vias.get(token) or tech_via_layers(token) or {token}
        for via_layer in via_layers:
            shapes.setdefault((via_layer, ("via", token, points[-1])), set()).add(net)
        index += 1
    for start, end in zip(points, points[1:]):
        shapes.setdefault((layer, ("wire", min(start, end), max(start, end))), set()).add(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    base = read_def(args.base)
    changed = read_def(args.changed)
    layers = sorted({layer for layer, _ in base} | {layer for layer, _ in changed},
                    key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
    print(f"{'layer':8s} {'shapes':>9s} {'removed':>8s} {'added':>8s}  nets")
    by_layer = {}
    for side, shapes in (("old", base), ("new", changed)):
        for layer, shape in shapes:
            by_layer.setdefault(layer, {"old": set(), "new": set()})[side].add(shape)
    touched = []
    for layer in layers:
        old = by_layer[layer]["old"]
        new = by_layer[layer]["new"]
        removed = old - new
        added = new - old
        nets = set()
        for shape in removed:
            nets |= base[(layer, shape)]
        for shape in added:
            nets |= changed[(layer, shape)]
        print(f"{layer:8s} {len(old):9d} {len(removed):8d} {len(added):8d}  {len(nets)}")
        if removed or added:
            touched.append(layer)
    print(f"layer diff: {len(touched)} layers changed: {' '.join(touched) if touched else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
