include = ["signoff/rpu.limits.toml", "signoff/rpu_common.toml", "signoff/rpu_eco2_crossings.toml"]

# Release 3.2 on the rpu grade: the routed 3.1 layout with the STATUS.H_SAT fix made
# in metal on its spare cells. The RTL, model, bench and cases are the patched copy
# that make eco2-src builds, whose description names its files inside build/eco2/src
# from the project's root and gives each bench run the copy's case folder.
design = "build/eco2/design.json"

# The ECO stage writes these files. The crossings that start on spare flops are in a
# file of their own, which the stage writes too and fails on if it differs.
[files]
synth = "build/rpu_eco2/1_synth.v"
def = "build/rpu_eco2/6_final.def"
gds = "build/rpu_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# A fix in metal adds no placed cell and no area, so cells and area must equal those
# of the signed-off 3.1 layout (run record "Release 3.1: spare cells"), and power and
# the die stay within the grade's goals.
[[goal]]
figure = "placed_cells"
min = 68615
max = 68615

[[goal]]
figure = "cell_area_um2"
min = 9621.8
max = 9622.0

[[goal]]
figure = "power_mw"
max = 67.82

[[goal]]
figure = "die_area_um2"
max = 30362.0

# The fix rewires spare cells of the routed 3.1 layout and changes no base layer. It
# routes on M2 to M4 alone, with every other net held, so only the M1 to M4 and V1 to
# V3 masks change (the ECO stage's layer report). Every layer above is held. Used spare
# flops were clock sinks of the base already, so no exception is needed.
[frozen]
start = "build/rpu/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
