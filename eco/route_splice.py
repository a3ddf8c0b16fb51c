#!/usr/bin/env python3
"""The routed nets of a fix, taken from the scratch design's DEF into the edited
design's DEF in place of their unrouted statements, with the vias that they use and
the edited design lacks. Every other line stays as it was."""

import argparse
import re
import sys


def sections(path):
    header = []
    found = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+", line)
            if match:
                current = match.group(1)
                found[current] = []
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current:
                found[current].append(line)
            elif not found and not line.startswith(("DIEAREA", "ROW", "TRACKS", "GCELLGRID")):
                header.append(line)
    return header, found


def statements(lines):
    items = {}
    body = []
    for line in lines:
        body.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(body)
            body = []
            match = re.match(r"^\s*-\s+(\S+)", text)
            if match:
                items[match.group(1)] = text
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    header, scratch = sections(args.scratch)
    _, edited = sections(args.edited)
    nets = statements(scratch["NETS"])
    by_plain = {name.replace("\\", ""): name for name in nets}
    missing = [name for name in touched if name not in by_plain]
    if missing:
        raise SystemExit(f"route splice: {len(missing)} touched nets are not in the scratch DEF, such as {missing[0]}")
    chosen = [nets[by_plain[name]] for name in touched]
    chosen_by_name = dict(zip(touched, chosen))
    touched_set = set(touched)
    unrouted = [name for name, text in zip(touched, chosen) if "ROUTED" not in text
                and text.count("(") > 2]
    known = statements(edited.get("VIAS", []))
    vias = statements(scratch.get("VIAS", []))
    used = set()
    for text in chosen:
        used.update(re.findall(r"\)\s+(\S+)\s", text))
    new_vias = [vias[name] for name in sorted(vias) if name in used and name not in known]

    replaced = 0
    out = []
    section = None
    body = []
    with open(args.edited) as handle:
        for line in handle:
            match = re.match(r"^(VIAS|NETS)\s+(\d+)\s*;", line)
            if match:
                section = match.group(1)
                if section == "VIAS":
                    line = f"VIAS {int(match.group(2)) + len(new_vias)} ;\n"
                out.append(line)
                continue
            if section == "VIAS" and line.startswith("END VIAS"):
                out.extend(new_vias)
                section = None
            elif section == "NETS" and line.startswith("END NETS"):
                section = None
            elif section == "NETS":
                body.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(body)
                    body = []
                    name = re.match(r"^\s*-\s+(\S+)", text).group(1).replace("\\", "")
                    if name in touched_set:
                        text = chosen_by_name[name]
                        replaced += 1
                    out.append(text)
                continue
            out.append(line)
    if new_vias and not any(line.startswith("VIAS") for line in out):
        raise SystemExit("route splice: the edited DEF has no VIAS section for the new vias")
    if replaced != len(touched):
        raise SystemExit(f"route splice: {replaced} of {len(touched)} touched nets found in the edited DEF")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"route splice: {len(chosen)} nets, {len(new_vias)} new vias, {len(unrouted)} with pins left unrouted")
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
