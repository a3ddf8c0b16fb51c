include = ["signoff/rpu.limits.toml", "signoff/rpu_common.toml", "signoff/rpu_fast_eco2_crossings.toml"]

# Release 3.2 on the rpu_fast grade: the routed 3.1 layout of the 800 ps grade with
# the STATUS.H_SAT fix made in metal on its spare cells, from the same patched copy as
# rpu_eco2 (make eco2-src).
design = "build/eco2/design.json"

# The ECO stage writes these files. The crossings that start on spare flops are in a
# file of their own, which the stage writes too and fails on if it differs.
[files]
synth = "build/rpu_fast_eco2/1_synth.v"
def = "build/rpu_fast_eco2/6_final.def"
gds = "build/rpu_fast_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The goals of the grade's 3.1 layout, which a fix in metal keeps (Release 3.1: spare
# cells).
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "die_area_um2"
max = 30362.0

[[goal]]
figure = "power_mw"
max = 78.2

[[goal]]
figure = "cell_area_um2"
min = 9643.3
max = 9643.5

[[goal]]
figure = "placed_cells"
min = 69418
max = 69418

# power on the workload with the bench's core clock at the grade's period, on the
# patched copy's cases
[power]
workload = "+test=workload +cases=build/eco2/src/tests/cases +period_ns=0.8"

# The fix rewires spare cells of the routed 3.1 layout and changes no base layer. It
# routes on M2 to M4 alone, with every other net held, so only the M1 to M4 and V1 to
# V3 masks change (the ECO stage's layer report). Every layer above is held. Used spare
# flops were clock sinks of the base already, so no exception is needed.
[frozen]
start = "build/rpu_fast/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
