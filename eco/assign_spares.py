#!/usr/bin/env python3
"""Puts a mapped patch onto free spare cells of a routed layout: a spare flop of the
right clock in the register's own unit for each added register, the nearest free spare
of each gate's master, and for each net that the patch reads the nearest of the
equal nets. Writes the connections for the layout's ECO stage and the spares used."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gates import Netlist, read_liberty  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PORT_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Spare places that may hold a unit's added registers, by the register's name, first
# match first. A register of the status crossing goes to its own groups before the
# rest of the configuration slave's.
FLOP_PLACES = [
    (r"^u_cfg\.", [r"^u_cfg"]),
    (r"^u_solve\.", [r"^u_solve"]),
    (r"^u_cache\.", [r"^u_cache"]),
    (r"^u_warp\.", [r"^u_warp"]),
]

# Arrival estimates at the slow corner (ps): an added register's output, and a spare
# gate with its wire. A gate whose latest input arrives after LATE_ARRIVAL sits
# beside that input's driver, as does one that reads a net of the layout with less
# setup slack than TIGHT_SLACK, since a long branch would slow that net's own paths.
STATE_ARRIVAL = 450
GATE_DELAY = 35
LATE_ARRIVAL = 950
TIGHT_SLACK = 80

# Of the equal nets, those within this setup slack (ps) of the best, or with ample
# slack, may be read.
SLACK_TOLERANCE = 15
AMPLE_SLACK = 100

# Where the nearest reader of a net with less setup slack than ISOLATE_SLACK (ps)
# stands further than ISOLATE_DISTANCE (nm) from its driver, a buffer or delay cell
# takes the branch.
ISOLATE_SLACK = 40
ISOLATE_DISTANCE = 3000


def def_unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Places of cells and ports, the highest routing layer of each net, and the net on
    each spare flop's output."""
    places = {}
    ports = {}
    top_layer = {}
    flop_output = {}
    section = None
    port = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "nets":
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    net = def_unescape(match.group(1))
                    top_layer[net] = 0
                for instance in re.findall(r"\(\s*(spare_\S+)\s+QN\s*\)", line):
                    flop_output[instance] = net
                for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", line):
                    top_layer[net] = max(top_layer[net], int(layer))
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[def_unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = PIN_PLACE.match(line)
                if match:
                    port = def_unescape(match.group(2))
                match = PORT_PLACE.search(line)
                if match and port is not None:
                    ports[port] = (int(match.group(1)), int(match.group(2)))
                    port = None
    return places, ports, top_layer, flop_output


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="JSON from find_patch.py")
    parser.add_argument("--mapped", required=True, help="the patch mapped onto spare masters")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--spares", required=True, help="the spare table of the layout")
    parser.add_argument("--timing", required=True, help="slack and arrival of the candidate nets")
    parser.add_argument("--prefix", default="eco2_", help="names of new nets")
    parser.add_argument("--top-layer", type=int, default=4, help="highest metal that the fix routes on")
    parser.add_argument("--connections", required=True, help="Tcl list of connections, written")
    parser.add_argument("--used", required=True, help="table of the spares used, written")
    parser.add_argument("--crossing-sources", nargs="*", default=[],
                        help="registers of the RTL that start a synchronized crossing, as name prefixes")
    parser.add_argument("--crossings", help="sign-off entry for the crossings that spare flops start, written")
    args = parser.parse_args()

    record = json.load(open(args.points))
    if record["failures"]:
        raise SystemExit("assign spares: the patch has failures; see find_patch's output")
    cells = read_liberty(args.liberty)
    mapped = Netlist(args.mapped, cells)
    places, ports, top_layer, flop_output = read_def(args.def_file)

    # A net routed above the fix's top layer would change a held mask if it took a
    # branch, so such nets and flops are read only where nothing else serves.
    def high(net):
        return top_layer.get(net, 0) > args.top_layer

    spares = {}
    with open(args.spares) as handle:
        next(handle)
        for line in handle:
            instance, place, master = line.split()[:3]
            spares[instance] = {"place": place, "master": master, "at": places[instance]}
    free = set(spares)

    def located(driver):
        if driver.startswith("port:"):
            return ports.get(driver[5:])
        return places.get(driver)

    inputs = record["inputs"]
    leaves = record["leaves"]

    # slack and arrival of each net that the patch may read, in the layout it starts from
    timing = {}
    with open(args.timing) as handle:
        next(handle)
        for line in handle:
            net, setup, late, hold = line.split()
            timing[net] = (float(setup), float(late), float(hold))

    state_port = {}
    for port, key in inputs.items():
        if key.startswith("state:"):
            state_port[key[len("state:"):].rsplit("/", 1)[0]] = port
    position = {}

    # cone of each output over the mapped netlist
    def fan_in(net, seen):
        net = mapped.aliases.get(net, net)
        if net in seen:
            return seen
        seen.add(net)
        if net in mapped.driver:
            instance, _ = mapped.driver[net]
            for pin, source in mapped.pins[instance].items():
                if pin in mapped.cell(instance).inputs:
                    fan_in(source, seen)
        return seen

    connections = []
    used = []

    # Gates first, from the patch's inputs on, each at the nearest free spare of its
    # master: beside its latest input where that one is late, else among its inputs,
    # so that a chain of gates stays together.
    order = []
    done = set(inputs)
    pending = dict(mapped.masters)
    while pending:
        ready = [name for name in pending
                 if all(mapped.aliases.get(net, net) in done or mapped.aliases.get(net, net) not in mapped.driver
                        for pin, net in mapped.pins[name].items() if pin in mapped.cell(name).inputs)]
        if not ready:
            raise SystemExit("assign spares: the mapped patch has a loop")
        for name in sorted(ready):
            order.append(name)
            del pending[name]
            for pin, net in mapped.pins[name].items():
                if pin in mapped.cell(name).outputs:
                    done.add(net)

    # Home of each added register: the middle of the free spare flops that may take
    # it. A gate's home is that of the registers whose cones hold it.
    def flop_choices(point):
        allowed = next(places_ for pattern, places_ in FLOP_PLACES if re.search(pattern, point["register"]))
        return [instance for instance in free if spares[instance]["master"].startswith("SDFH")
                and any(re.match(pattern, spares[instance]["place"]) for pattern in allowed)
                and record["spare_flops"].get(instance) == point["clock"]]

    home = {}
    for point in record["points"]:
        target = centroid([spares[item]["at"] for item in flop_choices(point)]) if point["added"] \
            else places.get(point["register"])
        for net in fan_in(point["output"], set()):
            home.setdefault(net, []).append(target)

    # a leaf may be read from any of its equal nets that has slack enough
    def acceptable(port):
        candidates = leaves[inputs[port]]["candidates"]
        best = max(timing[net][0] for net in candidates)
        return [net for net in candidates if timing[net][0] >= min(best - SLACK_TOLERANCE, AMPLE_SLACK)]

    def nearest_candidate(port, anchor):
        return min(acceptable(port), key=lambda net: (
            high(net),
            distance(located(record["drivers"][net]) or (0, 0), anchor) if anchor else 0,
            record["drivers"][net].startswith("port:"), net))

    arrival = {}
    for port, key in inputs.items():
        arrival[port] = STATE_ARRIVAL if key.startswith("state:") else \
            min(timing[net][1] for net in acceptable(port))

    output_flop = {}
    for point in record["points"]:
        output_flop[point["output"]] = None if point["added"] else point["register"]
    gate_of = {}
    for name in order:
        master = mapped.masters[name]
        pins = mapped.pins[name]
        cell = mapped.cell(name)
        sources = [mapped.aliases.get(net, net) for pin, net in pins.items() if pin in cell.inputs]
        outputs = [net for pin, net in pins.items() if pin in cell.outputs]
        own_home = centroid([item for net in outputs for item in home.get(net, [])])

        def source_position(net):
            if net in position:
                return position[net]
            if net in inputs and not inputs[net].startswith("state:"):
                return located(record["drivers"][nearest_candidate(net, own_home)])
            return None
        late = max(sources, key=lambda net: arrival.get(net, 0))
        tight = [net for net in sources if net in inputs and not inputs[net].startswith("state:")
                 and max(timing[item][0] for item in acceptable(net)) < TIGHT_SLACK]
        if arrival.get(late, 0) >= LATE_ARRIVAL and source_position(late) is not None:
            anchor = source_position(late)
        elif tight:
            anchor = centroid([source_position(net) for net in tight])
        else:
            anchor = centroid([source_position(net) for net in sources]) or own_home
        choices = [instance for instance in free if spares[instance]["master"] == master]
        if not choices:
            raise SystemExit(f"assign spares: no free spare {master} is left")
        instance = min(choices, key=lambda item: (distance(spares[item]["at"], anchor) if anchor else 0, item))
        free.discard(instance)
        gate_of[name] = instance
        used.append((instance, master, "logic"))
        for net in outputs:
            position[net] = spares[instance]["at"]
            arrival[net] = max(arrival.get(item, 0) for item in sources) + GATE_DELAY

    # then the added registers, each on a spare flop of its clock among its unit's:
    # beside what drives its D where that is late, else between it and the home
    flop_of = {}
    for point in record["points"]:
        if not point["added"]:
            continue
        register = point["register"]
        source = mapped.aliases.get(point["output"], point["output"])
        choices = flop_choices(point)
        if not choices:
            raise SystemExit(f"assign spares: no free spare flop on {point['clock']} for {register}")
        own_home = centroid([spares[item]["at"] for item in choices])
        driver = position.get(source)
        if driver is None and source in inputs and not inputs[source].startswith("state:"):
            driver = located(record["drivers"][nearest_candidate(source, own_home)])
        anchor = driver if arrival.get(source, 0) >= LATE_ARRIVAL else centroid([driver, own_home])
        reads = register in state_port
        instance = min(choices, key=lambda item: (reads and high(flop_output.get(item)),
                                                  distance(spares[item]["at"], anchor) if anchor else 0, item))
        free.discard(instance)
        flop_of[register] = instance
        output_flop[point["output"]] = instance
        used.append((instance, spares[instance]["master"], register))
        if register in state_port:
            position[state_port[register]] = spares[instance]["at"]

    # nets: the patch's own get new names; each leaf takes its nearest equal net
    def net_name(net):
        net = mapped.aliases.get(net, net)
        if net in inputs:
            key = inputs[net]
            if key.startswith("state:"):
                return f"{args.prefix}{net}"
            return None
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"assign spares: the mapped patch has a constant {net}")
        return args.prefix + net.strip("_").replace("[", "_").replace("]", "")

    loads_at = {}
    for name, instance in gate_of.items():
        cell = mapped.cell(name)
        for pin, net in mapped.pins[name].items():
            if pin in cell.inputs:
                loads_at.setdefault(mapped.aliases.get(net, net), []).append(spares[instance]["at"])
    for point in record["points"]:
        target = output_flop[point["output"]]
        source = mapped.aliases.get(point["output"], point["output"])
        loads_at.setdefault(source, []).append(places.get(target))
    chosen = {}
    for port, key in inputs.items():
        if key.startswith("state:") or port not in loads_at:
            continue
        chosen[port] = nearest_candidate(port, centroid(loads_at[port]))

    # A net of the layout with little setup slack is read through a spare buffer
    # beside its driver, so that its own paths see one small pin and no long branch.
    isolated = {}
    for port, net in sorted(chosen.items()):
        driver = located(record["drivers"][net])
        if timing[net][0] >= ISOLATE_SLACK or driver is None:
            continue
        if min(distance(driver, load) for load in loads_at[port] if load) <= ISOLATE_DISTANCE:
            continue
        # The delay cell's input is the smallest of the spares', so it takes the branch
        # unless the net is late for the fix too.
        kind = "BUF" if timing[net][1] >= LATE_ARRIVAL else "HB1"
        choices = [instance for instance in free if spares[instance]["master"].startswith(kind)]
        if not choices:
            raise SystemExit(f"assign spares: no free spare {kind} is left")
        instance = min(choices, key=lambda item: (distance(spares[item]["at"], driver), item))
        free.discard(instance)
        used.append((instance, spares[instance]["master"], "logic"))
        isolated[port] = f"{args.prefix}{port}_buffered"
        connections.append((instance, "A", net))
        connections.append((instance, "Y", isolated[port]))

    def resolve(net):
        net = mapped.aliases.get(net, net)
        if net in isolated:
            return isolated[net]
        if net in chosen:
            return chosen[net]
        return net_name(net)

    for name, instance in gate_of.items():
        cell = mapped.cell(name)
        for pin, net in sorted(mapped.pins[name].items()):
            connections.append((instance, pin, resolve(net)))
    for point in record["points"]:
        target = output_flop[point["output"]]
        connections.append((target, "D", resolve(point["output"])))
    for register, instance in flop_of.items():
        if register in state_port:
            connections.append((instance, "QN", net_name(state_port[register])))

    with open(args.connections, "w") as handle:
        handle.write("# Generated by eco/assign_spares.py from the patch and the routed layout; do not edit.\n")
        handle.write("# instance, pin and the net that it takes\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"  {{{instance} {pin} {net}}}\n")
        handle.write("}\n")
    with open(args.used, "w") as handle:
        handle.write("# Generated by eco/assign_spares.py; spare cells that the fix uses\n")
        handle.write("# instance master use\n")
        for instance, master, use in used:
            handle.write(f"{instance} {master} {use}\n")

    # The sign-off's crossing list names registers, and a spare flop keeps its own name,
    # so the crossings that start on spare flops get an entry of their own.
    if args.crossings:
        sources = [instance for register, instance in flop_of.items()
                   if any(register.startswith(prefix) for prefix in args.crossing_sources)]
        with open(args.crossings, "w") as handle:
            handle.write("# Generated by eco/assign_spares.py; crossings that start on spare flops\n")
            if sources:
                names = ", ".join(f'"{name}"' for name in sources)
                registers = ", ".join(register for register in flop_of if flop_of[register] in sources)
                handle.write("[[crossing]]\nscheme = \"synchroniser\"\n")
                handle.write(f"from = [{names}]\n")
                handle.write(f"reason = \"spare flops that hold {registers}, each into its two-flop synchronizer on spares\"\n")

    by_place = {}
    for instance, master, use in used:
        by_place.setdefault(spares[instance]["place"], []).append(master)
    for place, masters in sorted(by_place.items()):
        print(f"assign spares: {place:18s} {len(masters):3d} spares used")
    print(f"assign spares: {len(used)} spares used ({len(flop_of)} flops), {len(connections)} connections, "
          f"{len(chosen)} nets of the layout read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
