"""Arcs of two hand-off timing models side by side, largest change first."""

import argparse
import re
import sys


def braced(text, start):
    depth, index = 1, start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


# first entry of each table, by pin, related pin, timing type, sense and table
def arcs(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pin = pin_match.group(1)
        body = braced(text, pin_match.end())
        for timing_match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            timing = braced(body, timing_match.end())
            fields = {}
            for name in ("related_pin", "timing_type", "timing_sense"):
                match = re.search(name + r'\s*:\s*"?([^";]+)"?', timing)
                fields[name] = match.group(1) if match else ""
            for table in re.finditer(r'(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(\s*"([^"]+)"', timing):
                key = (pin, fields["related_pin"], fields["timing_type"], fields["timing_sense"], table.group(1))
                found[key] = float(table.group(2).split(",")[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()

    before, after = arcs(args.before), arcs(args.after)
    if not before or not after:
        print(f"handoff arcs: FAIL: no arcs read from {args.before if not before else args.after}")
        return 1
    if set(before) != set(after):
        print(f"handoff arcs: FAIL: {len(set(before) ^ set(after))} arcs in one model only, "
              f"such as {sorted(set(before) ^ set(after))[0]}")
        return 1

    changes = sorted(((abs(after[key] - before[key]), key) for key in before), reverse=True)
    print(f"handoff arcs: {len(before)} arcs, first entries in ps, {args.before} to {args.after}")
    for change, key in changes[:args.show]:
        pin, related, kind, sense, table = key
        print(f"  {pin:16s} {related:9s} {kind:20s} {sense:15s} {table:16s} "
              f"{before[key]:9.2f} to {after[key]:9.2f} ({after[key] - before[key]:+.2f})")
    rest = changes[args.show][0] if len(changes) > args.show else 0.0
    print(f"handoff arcs: every other arc within {rest:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
