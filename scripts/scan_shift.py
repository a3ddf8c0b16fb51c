#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the final netlist in the simulator."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

from netlist import Netlist

CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["hclk"]


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chain_list(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            fail(f"{path}: line not understood: {line[:80]}")
        index, clock, length = int(fields[1]), fields[2], int(fields[3])
        # the layout database escapes the brackets of names
        names = [re.sub(r"\\([\[\]])", r"\1", name) for name in fields[4:]]
        if length != len(names):
            fail(f"{path}: chain {index} gives length {length} but names {len(names)} flops")
        chains[index] = (clock, names)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, and the number of inversions on the way."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            fail(f"chain {index}: loop at net {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            fail(f"chain {index}: reaches {net} after {len(flops)} flops from scan_out")
        if net not in netlist.drivers:
            fail(f"chain {index}: net {net} has no driver, {len(flops)} flops from scan_out")
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if cell.startswith(("BUF", "HB")):
            net = netlist.pins[name]["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = netlist.pins[name]["A"]
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = netlist.pins[name].get("SI")
            if net is None:
                fail(f"chain {index}: {name} has no SI connection")
        else:
            fail(f"chain {index}: net {net} is driven by {cell} {name}, not a scan flop or repeater")
    flops.reverse()
    return flops, inversions % 2


def clock_port(netlist, net, known):
    """The clock port behind a clock net, through the tree's buffers and clock gates."""
    path = []
    while net not in known:
        path.append(net)
        if net not in netlist.drivers:
            known[net] = net
            break
        name, _ = netlist.drivers[net]
        cell = netlist.cells[name]
        if cell.startswith(("BUF", "CKINV", "INV", "HB")):
            net = netlist.pins[name]["A"]
        elif cell.startswith("ICG"):
            net = netlist.pins[name]["CLK"]
        else:
            known[net] = f"{cell} {name}"
            break
    for step in path:
        known[step] = known[net]
    return known[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="chain list of the scan stitch")
    parser.add_argument("--cells", required=True, nargs="+", type=pathlib.Path, help="cell and macro models")
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True, help="simulator command, which takes the argument file last")
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench, *args.cells]:
        if not path.is_file():
            fail(f"{path} not found")
    args.out.mkdir(parents=True, exist_ok=True)

    # chains in the netlist against the stitch's list
    netlist = Netlist(args.netlist)
    stitched = read_chain_list(args.chains)
    plusargs = [f"+margin={args.margin}"]
    clocks = {}
    for index in range(CHAINS):
        clock, names = stitched[index]
        if clock != CHAIN_CLOCKS[index]:
            fail(f"chain {index} is on {clock}, expected {CHAIN_CLOCKS[index]}")
        flops, invert = trace_chain(netlist, index)
        if flops != names:
            position = next((n for n, pair in enumerate(zip(flops, names)) if pair[0] != pair[1]), min(len(flops), len(names)))
            found = flops[position] if position < len(flops) else "the chain's end"
            listed = names[position] if position < len(names) else "the list's end"
            fail(f"chain {index}: netlist has {len(flops)} flops, stitch list {len(names)}; "
                 f"position {position} is {found} in the netlist and {listed} in the list")
        for flop in flops:
            port = clock_port(netlist, netlist.pins[flop]["CLK"], clocks)
            if port != clock:
                fail(f"chain {index} is on {clock}, but {flop} is clocked from {port}")
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={invert}"]

    on_chains = sum(len(names) for _, names in stitched.values())
    scan_flops = sum(cell.startswith("SDFH") for cell in netlist.cells.values())
    if scan_flops != on_chains:
        fail(f"netlist has {scan_flops} scan flops, chains hold {on_chains}")

    # Only RVT models ship with the kit. An LVT or SLVT cell has the same function as
    # its RVT twin, so the simulated copy of the netlist names the RVT cell instead.
    simulated = args.out / "netlist_rvt.v"
    simulated.write_text(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", netlist.text))

    files = args.out / "files.f"
    files.write_text("\n".join([*map(str, args.cells), str(simulated), str(args.bench), *plusargs]) + "\n")

    # simulation
    log = args.out / "sim.log"
    command = shlex.split(args.sim) + [str(files)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    log.write_text(result.stdout)

    results = re.findall(r"^scan chain (\d+): length (\d+), inverted (\d), .*: (pass|FAIL)$", result.stdout, re.M)
    for line in re.findall(r"^scan chain .*$", result.stdout, re.M):
        print(line)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        fail(f"simulation exit {result.returncode}, see {log}\n{tail}")
    if len(results) != CHAINS or any(verdict != "pass" for *_, verdict in results):
        fail(f"expected {CHAINS} passing chain lines in {log}, found {sum(r[3] == 'pass' for r in results)}")
    total = sum(int(length) for _, length, _, _ in results)
    print(f"scan shift: {CHAINS} chains, {total} flops, pass")


if __name__ == "__main__":
    main()
