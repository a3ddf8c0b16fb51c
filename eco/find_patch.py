#!/usr/bin/env python3
"""The logic that a changed RTL adds to a routed netlist: the registers and ports whose
next state differs, and for each the cone of the new netlist down to nets that the
routed netlist already has, found by random simulation of both."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gates import Netlist, Simulator, compile_function, prove, read_liberty  # noqa: E402

CONSTANTS = {"scan_en": 0, "scan_mode": 0}
CONE_LIMIT = 400
CANDIDATE_LIMIT = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds")
    parser.add_argument("--timing", help="slack of nets from an earlier run; those under --tight are not read")
    parser.add_argument("--tight", type=float, default=40.0, help="setup slack (ps) under which a net is not read")
    parser.add_argument("--def", dest="def_file", help="the routed layout, for the layers of its nets")
    parser.add_argument("--top-layer", type=int, default=4, help="highest metal that the fix routes on")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--patch", required=True, help="Verilog of the patch logic, written")
    parser.add_argument("--points", required=True, help="JSON of the changed points, written")
    parser.add_argument("--candidates", required=True, help="nets that the patch may read, and their drivers, written")
    args = parser.parse_args()

    # Nets with little setup slack are not read where the logic behind them can be
    # rebuilt, since a branch off them would slow their own paths.
    avoid = set()
    if args.timing:
        with open(args.timing) as handle:
            next(handle)
            for line in handle:
                net, setup = line.split()[:2]
                if float(setup) < args.tight:
                    avoid.add(net)

    # Nets routed above the fix's layers are not read where the logic behind them can
    # be rebuilt, since a branch would change a held mask.
    if args.def_file:
        from assign_spares import read_def
        _, _, top_layer, _ = read_def(args.def_file)
        high = {net for net, layer in top_layer.items() if layer > args.top_layer}
        avoid |= high
        print(f"find patch: {len(high)} nets of the layout are routed above M{args.top_layer}")

    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    simulator = Simulator(args.width, args.seed, CONSTANTS)
    base_values, base_state = simulator.run(base)
    new_values, new_state = simulator.run(new)
    mask = simulator.mask
    failures = []

    # changed points
    base_registers = set(base.registers())
    new_registers = new.registers()
    added = [name for name in new_registers if name not in base_registers]
    changed = [name for name in new_registers if name in base_registers and new_state[name] != base_state[name]]
    removed = sorted(base_registers - set(new_registers))
    removed = [name for name in removed if not name.startswith(args.spare_prefix)]
    # A register or port whose cone reads an added register may have changed too,
    # however rarely the random states show it. Each one is settled by a proof.
    base_support = {}
    new_support = {}
    added_keys = {f"register:{name}" for name in added}
    proofs = os.path.join(os.path.dirname(os.path.abspath(args.points)), "proofs")
    os.makedirs(proofs, exist_ok=True)
    proof_count = [0]

    def proven(first_net, second, second_net, inverted=False):
        proof_count[0] += 1
        path = os.path.join(proofs, f"miter_{proof_count[0]}.blif")
        return prove(simulator, new, first_net, second, second_net, inverted, path, CONSTANTS)

    for name in new_registers:
        if name in base_registers and name not in changed \
                and new.support(new.pins[name]["D"], new_support, CONSTANTS) & added_keys:
            changed.append(name)
    changed = [name for name in changed if not proven(new.pins[name]["D"], base, base.pins[name]["D"])]
    ports = [port for port in new.outputs if port not in args.inserted
             and (new_values.get(port) != base_values.get(port) or new.support(port, new_support, CONSTANTS) & added_keys)]
    ports = [port for port in ports if not proven(port, base, port)]
    for port in ports:
        failures.append(f"output port {port} differs; a port's driver is not rewired by this stage")
    print(f"find patch: {len(added)} registers added, {len(changed)} changed, {len(ports)} output ports differ")
    # nets of the routed netlist by their word; spare cells and clock nets are left out
    def usable(net):
        if net not in base.driver:
            return net in base.inputs and net not in CONSTANTS
        instance, _ = base.driver[net]
        if instance.startswith(args.spare_prefix):
            return False
        cell = base.cell(instance)
        return not cell.clock_gate
    by_word = {}
    for net, value in base_values.items():
        if net.startswith("1'b") or value in (0, mask) or not usable(net):
            continue
        by_word.setdefault(value, []).append(net)

    # cones, from each changed point down to nets that the routed netlist has
    gates = {}
    leaves = {}
    state_inputs = {}

    rejected = set()
    settled = {}

    def leaf(net):
        if net in settled:
            return settled[net]
        settled[net] = None
        value = new_values[net]
        if net in new.driver and new.driver[net][0] in added:
            instance, pin = new.driver[net]
            state_inputs.setdefault(instance, {})[pin] = net
            settled[net] = f"state:{instance}/{pin}"
        elif value in (0, mask):
            constant = "1'b0" if value == 0 else "1'b1"
            if proven(net, new, constant):
                settled[net] = constant
        else:
            support = new.support(net, new_support, CONSTANTS)
            for word, inverted in ((value, False), (value ^ mask, True)):
                candidates = [item for item in by_word.get(word, []) if item not in avoid
                              and base.support(item, base_support, CONSTANTS) == support]
                candidates.sort(key=lambda item: len(base.loads.get(item, [])))
                good = [item for item in candidates[:CANDIDATE_LIMIT] if proven(net, base, item, inverted)]
                if good:
                    key = ("~" if inverted else "") + net
                    leaves[key] = {"net": net, "inverted": inverted, "candidates": good}
                    settled[net] = key
                    break
        return settled[net]

    def cone(net, depth=0):
        if net in gates or leaf(net) is not None:
            return
        if net not in new.driver:
            failures.append(f"net {net} has no driver in the new netlist and no match")
            return
        instance, pin = new.driver[net]
        cell = new.cell(instance)
        if cell.sequential:
            failures.append(f"net {net} comes from {instance}, a state that the routed netlist lacks")
            return
        gates[net] = (instance, pin)
        if len(gates) > CONE_LIMIT:
            raise SystemExit(f"find patch: the cones pass {CONE_LIMIT} gates; the netlists do not correspond")
        for name in cell.inputs:
            if name in new.pins[instance]:
                cone(new.pins[instance][name], depth + 1)

    points = []
    for name in added + changed:
        data = new.pins[name]["D"]
        cone(data)
        clock = new.pins[name].get("CLK")
        points.append({"register": name, "added": name in added, "d": data, "clock": clock_root(new, clock),
                       "master": new.masters[name],
                       "base_d": base.pins[name]["D"] if name in changed else None})

    # the patch as a module of assignments: leaves and state pins in, next states out
    inputs = {}
    for key, item in leaves.items():
        inputs[key] = f"l_{len(inputs)}"
    for instance, pins in state_inputs.items():
        for pin, net in pins.items():
            inputs[f"state:{instance}/{pin}"] = f"s_{len(inputs)}"

    def signal(net):
        found = leaf(net)
        if found in ("1'b0", "1'b1"):
            return found
        if found is not None:
            name = inputs[found]
            return f"~{name}" if found.startswith("~") else name
        return f"g_{list(gates).index(net)}"

    lines = []
    for net, (instance, pin) in gates.items():
        cell = new.cell(instance)
        expression = compile_function(cell.outputs[pin])
        for name in cell.inputs:
            source = signal(new.pins[instance][name]) if name in new.pins[instance] else "1'b0"
            expression = expression.replace(f"v[{name!r}]", f"({source})")
        expression = expression.replace("(M)", "1'b1").replace("M", "1'b1")
        lines.append(f"  assign {signal(net)} = {expression};")
    outputs = [f"d_{index}" for index in range(len(points))]
    for index, point in enumerate(points):
        point["output"] = outputs[index]
        lines.append(f"  assign d_{index} = {signal(point['d'])};")

    with open(args.patch, "w") as handle:
        handle.write("// Generated by eco/find_patch.py from the routed and the new netlist; do not edit.\n")
        ports = [name for name in inputs.values()] + outputs
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for index in range(len(gates)):
            handle.write(f"  wire g_{index};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")

    record = {
        "points": points,
        "inputs": {name: key for key, name in inputs.items()},
        "leaves": leaves,
        "states": {instance: pins for instance, pins in state_inputs.items()},
        "gates": len(gates),
        "proofs": proof_count[0],
        "failures": failures,
    }
    # where each candidate net comes from, and the clock of each spare flop
    record["drivers"] = {}
    record["driver_pins"] = {}
    for item in leaves.values():
        for net in item["candidates"]:
            record["drivers"][net] = base.driver[net][0] if net in base.driver else f"port:{net}"
            record["driver_pins"][net] = "/".join(base.driver[net]) if net in base.driver else net
    for point in points:
        if point["base_d"]:
            record["drivers"][point["base_d"]] = base.driver.get(point["base_d"], ("port",))[0]
    record["spare_flops"] = {name: clock_root(base, base.pins[name].get("CLK"))
                             for name in base.registers() if name.startswith(args.spare_prefix)}
    with open(args.points, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    with open(args.candidates, "w") as handle:
        for net, pin in sorted(record["driver_pins"].items()):
            handle.write(f"{net} {pin}\n")
    for point in points:
        kind = "added" if point["added"] else "changed"
        print(f"find patch: {kind:7s} {point['register']} on {point['clock']}")
    print(f"find patch: {len(gates)} gates of the new netlist, {len(leaves)} nets of the routed one, "
          f"{sum(len(pins) for pins in state_inputs.values())} outputs of added registers")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


def clock_root(netlist, net):
    """The port that a clock pin's net comes from, through buffers and inverters, with
    the count of inversions; a clock gate or other cell ends the walk."""
    inversions = 0
    while net is not None and net in netlist.driver:
        instance, pin = netlist.driver[net]
        cell = netlist.cell(instance)
        inputs = [name for name in cell.inputs if name in netlist.pins[instance]]
        function = (cell.outputs.get(pin) or "").replace(" ", "")
        if len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
            return f"{instance}/{pin}"
        if function != inputs[0]:
            inversions += 1
        net = netlist.pins[instance][inputs[0]]
    net = netlist.aliases.get(net, net)
    return net + ("" if inversions % 2 == 0 else " inverted")


if __name__ == "__main__":
    sys.exit(main())
