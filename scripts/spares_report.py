"""Spare cells of a routed DEF, used and free, by place and cell type.

python3 scripts/spares_report.py SPARES_TABLE DEF [USED_LIST]

A spare counts as used when an input is off its group's tie net, or when an
output other than a flop's scan output drives a net. The report fails when a
spare of the table is missing from the DEF or has another master. After an
ECO it also fails where the ECO's used list and the wiring disagree.
"""

import collections
import re
import sys

SCAN_OUTPUT = {"SDFHx1_ASAP7_75t_R": "QN"}


def read_table(path):
    spares = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, place, master = line.split()[:3]
            spares[name] = (place, master)
    return spares


def read_used(path):
    used = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] in used:
                sys.exit(f"FAIL  line {number} of {path} is not a new instance, a master and a use")
            used[fields[0]] = (fields[1], fields[2])
    return used


def read_def(path, names):
    masters, pins = {}, collections.defaultdict(dict)
    section = None
    statement = []
    component = re.compile(r"^\s*- (\S+) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as layout:
        for line in layout:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match and match.group(1) in names:
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    net = text.split()[1]
                    for inst, pin in connection.findall(text.split("+")[0]):
                        if inst in names:
                            pins[inst][pin] = net
    return masters, pins


def main():
    spares = read_table(sys.argv[1])
    masters, pins = read_def(sys.argv[2], spares)
    listed = read_used(sys.argv[3]) if len(sys.argv) > 3 else None
    failures = 0
    counts = collections.defaultdict(lambda: [0, 0])
    used_names = []
    for name, (place, master) in sorted(spares.items()):
        if name not in masters:
            print(f"FAIL  spare {name} is not in the layout")
            failures += 1
            continue
        if masters[name] != master:
            print(f"FAIL  spare {name} is a {masters[name]}, not a {master}")
            failures += 1
        group = re.match(r"^(.*)_[A-Za-z0-9]+_\d+$", name).group(1)
        tie = group + "_tie"
        used = False
        for pin, net in pins[name].items():
            if master.startswith("TIELO"):
                continue
            if pin in ("CLK", "SE", "SI") and master in SCAN_OUTPUT:
                continue
            if pin == SCAN_OUTPUT.get(master):
                continue
            if pin in ("Y", "L", "H") or net != tie:
                used = True
        counts[(place, master)][0] += 1
        if used:
            counts[(place, master)][1] += 1
            used_names.append(name)
    print(f"{'place':<18} {'cell':<22} {'total':>5} {'used':>5} {'free':>5}")
    for (place, master), (total, used) in sorted(counts.items()):
        print(f"{place:<18} {master:<22} {total:5d} {used:5d} {total - used:5d}")
    total = sum(value[0] for value in counts.values())
    used = sum(value[1] for value in counts.values())
    if listed is not None:
        for name, (master, use) in sorted(listed.items()):
            if name not in spares:
                print(f"FAIL  {name} is in the used list but is not a spare")
                failures += 1
                continue
            if master != spares[name][1]:
                print(f"FAIL  spare {name} is listed as {master}, but the table has {spares[name][1]}")
                failures += 1
            if name in masters and name not in used_names:
                print(f"FAIL  spare {name} is in the used list but tied and open")
                failures += 1
        for name in used_names:
            if name not in listed:
                print(f"FAIL  spare {name} is wired but not in the used list")
                failures += 1
    for name in used_names:
        use = f"  {listed[name][1]}" if listed and name in listed else ""
        print(f"used  {name}{use}")
    print(f"spares report: {len(spares)} spares, {used} used, {total - used} free, {failures} failed")
    sys.exit(1 if failures or not spares else 0)


main()
