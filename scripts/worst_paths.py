#!/usr/bin/env python3
"""Worst paths of a timing report, by path group, with the units they start and end in."""
import argparse
import re
import sys


def unit_of(pin):
    if pin.startswith("u_"):
        parts = pin.split("/")[0].split(".")
        return ".".join(part for part in parts[:2] if part.startswith(("u_", "g_"))) or parts[0]
    return "port " + pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    paths = []
    current = {}
    with open(args.report) as report:
        for line in report:
            if match := re.match(r"^Startpoint: (\S+)", line):
                current = {"start": match.group(1)}
            elif match := re.match(r"^Endpoint: (\S+)", line):
                current["end"] = match.group(1)
            elif match := re.match(r"^\s*\((.*clocked by (\S+))\)", line):
                current.setdefault("clocks", []).append(match.group(2))
            elif match := re.match(r"^Path Group: (\S+)", line):
                current["group"] = match.group(1)
            elif match := re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line):
                if not {"start", "end", "group"} <= current.keys():
                    sys.exit(f"worst paths: unparsed path before '{line.strip()}' in {args.report}")
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = {}
    if not paths:
        sys.exit(f"worst paths: no path in {args.report}")

    for group in sorted({path["group"] for path in paths}):
        chosen = sorted((path for path in paths if path["group"] == group), key=lambda path: path["slack"])
        for path in chosen[: args.count]:
            print(f"{group:12s} {path['slack'] * 1000:8.1f} ps  {unit_of(path['start']):28s} -> {unit_of(path['end']):28s}"
                  f"  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
