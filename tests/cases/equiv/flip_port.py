#!/usr/bin/env python3
"""Copy of a layout netlist in which the cell that drives one output port is inverted."""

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
args = parser.parse_args()

netlist = Netlist(args.netlist)
if args.port not in netlist.drivers:
    sys.exit(f"flip_port: nothing drives {args.port}")
name, _ = netlist.drivers[args.port]
cell = netlist.cells[name]

# Both cells have pins A and Y, so only the cell name changes.
if cell.startswith("INV"):
    new_cell = "BUFx2_ASAP7_75t_R"
elif cell.startswith("BUF"):
    new_cell = "INVx2_ASAP7_75t_R"
else:
    sys.exit(f"flip_port: {args.port} is driven by {cell}, neither a buffer nor an inverter")

pattern = re.compile(rf"^(\s*){re.escape(cell)}(\s+\\?{re.escape(name)}\s)", re.M)
text, count = pattern.subn(rf"\g<1>{new_cell}\g<2>", netlist.text)
if count != 1:
    sys.exit(f"flip_port: found {count} instances named {name}")
args.out.write_text(text)
print(f"flip_port: {name} ({cell}) driving {args.port} is now {new_cell}")
