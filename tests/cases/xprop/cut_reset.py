#!/usr/bin/env python3
"""Copy of the final netlist in which the flop behind one output port loses its reset."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--port", default="pix_tvalid")
parser.add_argument("--reset", default="u_core_rst.u_merge", help="gate whose output is the domain's rst_n")
args = parser.parse_args()

netlist = Netlist(args.netlist)


def source(net):
    """Driver of a net past buffers and inverters, and the inversions on the way."""
    inversions = 0
    while net in netlist.drivers:
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if not cell.startswith(("BUF", "HB", "INV")):
            return name, pin, inversions
        inversions += cell.startswith("INV")
        net = netlist.pins[name]["A"]
    return None, net, inversions


flop, _, _ = source(args.port)
if flop is None or not netlist.is_flop(flop):
    sys.exit(f"cut_reset: {args.port} is not driven by a flop")

# Walk the flop's data cone, breadth first, for the first gate pin on the reset tree.
reset_net = netlist.pins[args.reset]["Y"]
queue = [netlist.pins[flop]["D"]]
seen = set()
found = None
while queue and not found:
    gate, _, _ = source(queue.pop(0))
    if gate is None or gate in seen or netlist.is_flop(gate):
        continue
    seen.add(gate)
    for pin, net in netlist.pins[gate].items():
        if pin == "Y":
            continue
        driver, driver_pin, inversions = source(net)
        if driver == args.reset:
            found = (gate, pin, inversions % 2)
            break
        queue.append(net)
if not found:
    sys.exit(f"cut_reset: no pin of {flop}'s data cone is on the reset tree of {args.reset}")

# rst_n is 1 out of reset, so the pin is tied to that level after its inversions.
gate, pin, inverted = found
level = "1'b0" if inverted else "1'b1"
match = re.search(r"^\s*\w+\s+\\?" + re.escape(gate) + r"\s*\(.*?\);", netlist.text, re.M | re.S)
block, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({level})", match.group(0))
if count != 1:
    sys.exit(f"cut_reset: {gate} has no pin {pin}")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(netlist.text[:match.start()] + block + netlist.text[match.end():])
print(f"cut_reset: {gate}.{pin} tied to {level}, so {flop} behind {args.port} has no reset")
