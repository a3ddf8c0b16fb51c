# GDS of the hand-off read as a top would: top cell, outline, layers, pin labels, SRAMs
#
# klayout -zz -rd gds=GDS -rd lef=LEF -rd netlist=NETLIST -r scripts/handoff_gds.py

import re
import sys

import pya

# ASAP7 stream numbers of the routing metals and their cuts
metals = {f"M{index}": (number, 0) for index, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}
cuts = {f"V{index}": (number, 0) for index, number in enumerate((21, 25, 35, 45, 55, 65, 75, 85), start=1)}
label_layers = [(40, 2), (50, 2), (90, 2)]
macro = "fakeram_256x64"

failures = 0


def result(ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'pass' if ok else 'FAIL'}  {text}")


gds_path = globals().get("gds", "")
lef_path = globals().get("lef", "")
netlist_path = globals().get("netlist", "")
if not (gds_path and lef_path and netlist_path):
    print("FAIL  give -rd gds=, -rd lef= and -rd netlist=")
    sys.exit(1)

# size and pins from the abstract, SRAM count from the netlist
with open(lef_path) as source:
    lef = source.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    pins[name] = "USE POWER" in body or "USE GROUND" in body
with open(netlist_path) as source:
    macros_expected = len(re.findall(rf"^\s*{macro}\s", source.read(), re.M))

layout = pya.Layout()
layout.read(gds_path)
tops = layout.top_cells()
result(len(tops) == 1 and tops[0].name == "rpu", f"top cells {[cell.name for cell in tops]} (expected rpu alone)")
top = tops[0]

box = top.dbbox()
if size:
    width, height = float(size.group(1)), float(size.group(2))
    same = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
    result(same, f"bounding box {box}, LEF {width} x {height} um")
else:
    result(False, "no SIZE in the LEF")

present = {(info.layer, info.datatype) for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()}
missing = [name for name, key in {**metals, **cuts}.items() if key not in present]
result(not missing, "metals M1 to M9 and cuts V1 to V8 drawn" + (f"; missing: {', '.join(missing)}" if missing else ""))

labels = set()
for key in label_layers:
    if key not in present:
        continue
    shapes = top.begin_shapes_rec(layout.layer(*key))
    while not shapes.at_end():
        if shapes.shape().is_text():
            labels.add(shapes.shape().text_string)
        shapes.next()
unlabelled = sorted(name for name in pins if name not in labels)
result(bool(pins) and not unlabelled, f"{len(pins)} LEF pins, {len(labels)} pin labels" + (f"; unlabelled: {', '.join(unlabelled[:5])}" if unlabelled else ""))

placed = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == macro)
result(placed == macros_expected and placed > 0, f"{placed} {macro} instances, {macros_expected} in the netlist")
sram = layout.cell(macro)
print(f"note  {macro} is {'an empty cell, a black box for the memory layout' if sram and sram.bbox().empty() else 'drawn'}")

print(f"handoff gds: {failures} failed")
sys.exit(1 if failures else 0)
