include = ["signoff/rpu.limits.toml", "signoff/rpu_common.toml"]
# The bench runs read the locked bench and cases with the H_SAT checks, on a copy
# that make builds (tb/h_sat.mk); the RTL is the project's.
design = "build/bench/design.json"

# the 1.0625 GHz grade, at the specification's core_clk period

[files]
synth = "build/rpu/1_synth.v"
def = "build/rpu/6_final.def"
gds = "build/rpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 2.0 goals, each 10% below release 1.1's 74,169 placed cells and
# 11,732.8 um2 of cells, power on the workload no higher than 1.1's, and the die
# of the 2.0 outline (Release 2.0: area recovery); cells and area then raised by
# the 3,770 spare cells and their 293.86 um2 (Release 3.1: spare cells)
[[goal]]
figure = "placed_cells"
max = 70522

[[goal]]
figure = "cell_area_um2"
max = 10852.86

[[goal]]
figure = "power_mw"
max = 67.82

[[goal]]
figure = "die_area_um2"
max = 30362.0
