include = ["signoff/rpu.limits.toml", "signoff/rpu_common.toml"]
# The bench runs read the locked bench and cases with the H_SAT checks, on a copy
# that make builds (tb/h_sat.mk); the RTL is the project's.
design = "build/bench/design.json"

# The 1.25 GHz speed grade: the same RTL, outline and pins as rpu, its own layout,
# and core_clk at 800 ps (Release 3.0: the 1.25 GHz speed grade)

[files]
synth = "build/rpu_fast/1_synth.v"
def = "build/rpu_fast/6_final.def"
gds = "build/rpu_fast/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade is timed at 800 ps, in the 2.0 die, with power on the workload at most
# 2.0's energy a pixel plus 5% (63.30 mW x 941 / 800 x 1.05), and cells and area at
# most 10% above 2.0's 65,455 placed cells and 9,311.8 um2, raised by the 3,770
# spare cells and their 293.86 um2 (Release 3.1: spare cells).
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
max = 10536.86

[[goal]]
figure = "placed_cells"
max = 75770

# power on the workload with the bench's core clock at the grade's period, on the
# bench copy's cases
[power]
workload = "+test=workload +cases=build/bench/src/tests/cases +period_ns=0.8"
