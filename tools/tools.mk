# Synthesis, layout, simulation and equivalence commands for the Makefile

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# synthesis: the script takes its settings from the environment
SYNTH = gatesyn tools/synth.tcl
# the synthesis log's summary line: cells, registers, area and the clock estimate
SYNTH_SUMMARY = grep -E 'FLOW-040'
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout: one script of flow/ a stage
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# simulation
SIM = poppy sim

# Four-state simulation of a netlist or RTL without cell timing: the top module is
# the argument, and an argument file follows.
SIM_THREADS ?= 4
sim_top = $(SIM) --threads $(SIM_THREADS) -nospecify --top $(1) -f

# The top-level bench on RTL, in the time unit that sign-off's build gives the files
# without one (the RTL package): the top module is the argument, and an argument file
# follows.
sim_bench = $(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) -f

# equivalence: RTL reference, netlist without scan outputs, proof
EQUIV = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Clock tree: the tree builder spends skew on timing unless -max_skew bounds it
# (ps). The layout's cts.tcl passes these options on.
CTS_OPTIONS := -max_skew 30
export CTS_OPTIONS

# Hold repair: without -hold_missed_only the repair also pads ends that already meet
# -hold_margin. The layout's cts.tcl and global_route.tcl pass these options on.
HOLD_REPAIR_OPTIONS := -hold_missed_only
export HOLD_REPAIR_OPTIONS

# simulation with switching activity: top, build folder, include folder, files
SIM_THREADS ?= 4
SIM_ACTIVITY = tools/sim_activity.sh
export SIM_THREADS

# the ECO stage's wiring checks (flow/eco_route.tcl, flow/eco_finish.tcl)
ECO_HOOKS := tools/eco_hooks.tcl
export ECO_HOOKS
