# GDS of the final DEF, with the kit's cell layouts placed as instances
#
# klayout -zz -rd def=DEF -rd gds=OUT -r flow/merge_gds.py

import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
# The SRAM has no layout in the kit and stays an empty cell, which sign-off takes
# as a black box with its LEF pins.
black_boxes = {"fakeram_256x64"}


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def_path = globals().get("def", "")
out_path = globals().get("gds", "")
if not out_path:
    fail("no output given (-rd gds=FILE)")
for path in [def_path, *cell_gds, *lef_files]:
    if not os.path.isfile(path):
        fail(f"no such file: {path!r}")

# DEF through the platform's layer map. The technology names its LEF relative to
# the DEF's folder, which would drop every via without an error, so every LEF is
# given by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_path, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top = tops[0]

# Cell views from the kit's GDS in place of their LEF abstracts
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
kit_cells = {cell.name for library in libraries for cell in library.each_cell()}

# Every other cell under the top must be a via of the DEF, drawn by the reader.
used = {layout.cell(index).name for index in top.each_child_cell()}
others = sorted(name for name in used - kit_cells - black_boxes
                if not name.startswith("VIA_") or layout.cell(name).bbox().empty())
if others:
    fail(f"cells with no layout in the kit: {others[:10]}")

for name in used & (kit_cells | black_boxes):
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# Library cells that the design does not use came in as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Checks of the result
empty = sorted(name for name in used - black_boxes if layout.cell(name).bbox().empty())
if empty:
    fail(f"cells left without a layout: {empty[:10]}")
vias = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("VIA_"))
if vias == 0:
    fail("the top cell holds no vias")

layout.write(out_path)
print(f"merge_gds: {top.name}, {len(used)} masters, {vias} vias, to {out_path}")
