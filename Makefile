# Whitehorse-RPU: synthesis, layout stages, checks and hand-off views

include tools/tools.mk

DESIGN_TOP := rpu
# Speed grade: rpu at the specification's 941 ps, rpu_fast at 800 ps. Both build the
# same RTL into the same outline and pins, each in a folder and sign-off
# configuration of its own: make final GRADE=rpu_fast
GRADE ?= rpu
GRADES := rpu rpu_fast

ifeq ($(origin BUILD_DIR),undefined)
BUILD_DIR := build/$(GRADE)
endif
SIGNOFF_NAME := $(GRADE)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

CORE_PERIOD_PS_rpu := 941
CORE_PERIOD_PS_rpu_fast := 800
CORE_PERIOD_PS := $(or $(CORE_PERIOD_PS_$(GRADE)),$(error unknown GRADE $(GRADE); the grades are $(GRADES)))
# The solve engine's pipe count; a trial goes to a folder of its own, as in
# make floorplan PIPE_COUNT=3 BUILD_DIR=build/rpu_pipes3
PIPE_COUNT ?= 2
SYNTH_PARAMETERS := PIPE_COUNT $(PIPE_COUNT)
SYNTH_SDC := constraints/func.sdc
SIGNOFF_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# RTL sources in design.json's order, or the package first while it is missing
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(or $(call design_files,design.json),rtl/rpu_pkg.sv $(filter-out rtl/rpu_pkg.sv,$(sort $(wildcard rtl/*.sv))))

export DESIGN_TOP GRADE CORE_PERIOD_PS BUILD_DIR SYNTH_PARAMETERS SYNTH_SDC RTL_FILES FLOW_HOME PDK_ROOT SYNTH_THREADS EQUIV_THREADS EQUIV_BUDGET_S

LOGS := $(BUILD_DIR)/logs
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON := flow/open.tcl flow/settings.tcl flow/platform.tcl flow/units.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place early-synth early-fast setup-classes picture handoff handoff-gds handoff-spef ci-flow equiv equiv-final equiv-cases early check-floorplan check-floorplan-case test signoff-bench signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# A stage reruns only when the content of its inputs changes: each has a key file of
# input checksums and settings, which is rewritten only when it differs.
define stage_key
$(BUILD_DIR)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS)
	@{ sha256sum $(2); echo '$(3)'; echo 'grade $(GRADE) $(CORE_PERIOD_PS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call stage_key,1_synth,$(RTL_FILES) tools/synth.tcl flow/platform.tcl $(CONSTRAINTS),$(SYNTH_PARAMETERS) $(SYNTH_VERSION)))
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.key
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LOGS)/1_synth.log

synth: $(BUILD_DIR)/1_synth.v

# layout stages, each from the database of the one before
define layout_stage
$(eval $(call stage_key,$(1),$(2) flow/$(3).tcl $(FLOW_COMMON),$(PNR_VERSION)))
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).key
	$(PNR) -log $(LOGS)/$(1).log flow/$(3).tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,$(BUILD_DIR)/1_synth.v,floorplan))
$(eval $(call layout_stage,2_2_pins,$(BUILD_DIR)/2_1_floorplan.odb constraints/pins.tcl,pins))
$(eval $(call layout_stage,2_3_pdn,$(BUILD_DIR)/2_2_pins.odb,pdn))
$(eval $(call layout_stage,2_4_scan_swap,$(BUILD_DIR)/2_3_pdn.odb,scan_swap))
$(eval $(call layout_stage,3_1_global_place,$(BUILD_DIR)/2_4_scan_swap.odb,global_place))
$(eval $(call layout_stage,3_2_spares,$(BUILD_DIR)/3_1_global_place.odb,spares))
$(eval $(call layout_stage,3_3_scan_stitch,$(BUILD_DIR)/3_2_spares.odb,scan_stitch))
$(eval $(call layout_stage,3_4_detail_place,$(BUILD_DIR)/3_3_scan_stitch.odb,detail_place))

floorplan: $(BUILD_DIR)/2_4_scan_swap.odb
place: $(BUILD_DIR)/3_4_detail_place.odb

# CI's part of the flow: through global placement, the spare cells and the scan
# stitch, held to its constraints, macros and supplies
$(eval $(call stage_key,ci_check,$(BUILD_DIR)/3_3_scan_stitch.odb flow/ci_check.tcl $(FLOW_COMMON),$(PNR_VERSION)))
$(BUILD_DIR)/ci_check.pass: $(BUILD_DIR)/ci_check.key
	$(PNR) -log $(LOGS)/ci_check.log flow/ci_check.tcl > /dev/null 2>&1 || { grep -E '^FAIL|ci check' $(LOGS)/ci_check.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+.*(not found|does nothing)' $(LOGS)/ci_check.log; then echo "ci check: a constraint matches nothing"; exit 1; fi
	@grep 'ci check' $(LOGS)/ci_check.log
	@touch $@

ci-flow: $(BUILD_DIR)/ci_check.pass

# equivalence of CI's last netlist with the RTL
equiv: $(BUILD_DIR)/3_3_scan_stitch.odb
	$(EQUIV) $(BUILD_DIR)/3_3_scan_stitch.v $(BUILD_DIR)/1_synth_hints $(BUILD_DIR)/equiv

# the same proof for the routed netlist, which sign-off reads; CI's layout stops short of it
equiv-final: $(BUILD_DIR)/6_final.odb
	$(EQUIV) $(BUILD_DIR)/6_final.v $(BUILD_DIR)/1_synth_hints $(BUILD_DIR)/equiv_final

# Equivalence must refuse a reference that reads past the end of an array (the
# moment FIFO's pointers widened past its two entries), fail when its budget runs out, with every point
# undecided or, if that comes before they are collected, none counted, and fail on a
# netlist whose pix_tvalid driver is inverted.
EQUIV_CASES := $(BUILD_DIR)/equiv_cases
equiv-cases: $(BUILD_DIR)/3_3_scan_stitch.odb
	@mkdir -p $(EQUIV_CASES)
	patch -s -o - rtl/rpu_moment_fifo.sv tests/cases/equiv/fifo_past_end.patch > $(EQUIV_CASES)/rpu_moment_fifo.sv
	! RTL_FILES="$(patsubst rtl/rpu_moment_fifo.sv,$(EQUIV_CASES)/rpu_moment_fifo.sv,$(RTL_FILES))" \
	  $(EQUIV) $(BUILD_DIR)/3_3_scan_stitch.v $(BUILD_DIR)/1_synth_hints $(EQUIV_CASES)/past_end > $(EQUIV_CASES)/past_end.log 2>&1
	grep -A3 '^equivalence: FAIL, the reference holds unknowns' $(EQUIV_CASES)/past_end.log
	! EQUIV_BUDGET_S=5 $(EQUIV) $(BUILD_DIR)/3_3_scan_stitch.v $(BUILD_DIR)/1_synth_hints $(EQUIV_CASES)/budget \
	  > $(EQUIV_CASES)/budget.log 2>&1
	grep -E '^equivalence: FAIL, (0 of [0-9]+ compare points proved, [1-9][0-9]* undecided|no compare points collected)' $(EQUIV_CASES)/budget.log
	python3 tests/cases/equiv/flip_port.py $(BUILD_DIR)/3_3_scan_stitch.v $(EQUIV_CASES)/flipped.v
	! $(EQUIV) $(EQUIV_CASES)/flipped.v $(BUILD_DIR)/1_synth_hints $(EQUIV_CASES)/flipped > $(EQUIV_CASES)/flipped.log 2>&1
	grep -E '^equivalence: FAIL, 0 of [0-9]+ compare points proved, [0-9]+ undecided, [1-9][0-9]* different' $(EQUIV_CASES)/flipped.log

# constraints and taps of the placed layout
early: $(BUILD_DIR)/3_4_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(SIGNOFF_NAME).early \
	  --early $(BUILD_DIR)/3_4_detail_place.def

# CI places grade rpu only: the other grade's constraints are judged on its synthesized
# netlist, without taps.
early-synth: $(BUILD_DIR)/1_synth.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(SIGNOFF_NAME).early_synth \
	  --early $(BUILD_DIR)/1_synth.v

early-fast:
	$(MAKE) --no-print-directory GRADE=rpu_fast BUILD_DIR=build/rpu_fast early-synth

check-floorplan: $(BUILD_DIR)/3_4_detail_place.odb
	CHECK_DEF=$(BUILD_DIR)/3_4_detail_place.def CHECK_NETLIST=$(BUILD_DIR)/1_synth.v CHECK_REGIONS=$(BUILD_DIR)/regions.txt \
	  $(PNR) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(FAIL|note|floorplan check)' $(LOGS)/check_floorplan.log; exit $$status

# The floorplan check must turn down a layout that breaks its rules, and the placed
# layout with its die one site wider than the frozen box.
check-floorplan-case: $(BUILD_DIR)/3_4_detail_place.odb
	@mkdir -p $(LOGS)
	CHECK_DEF=tests/cases/floorplan/bad.def CHECK_NETLIST=tests/cases/floorplan/bad.v \
	  $(PNR) -log $(LOGS)/check_floorplan_case.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep -c '^FAIL' $(LOGS)/check_floorplan_case.log; test $$status -ne 0
	sed -f tests/cases/floorplan/wider_die.sed $(BUILD_DIR)/3_4_detail_place.def > $(BUILD_DIR)/floorplan_wider.def
	CHECK_DEF=$(BUILD_DIR)/floorplan_wider.def CHECK_NETLIST=$(BUILD_DIR)/1_synth.v \
	  $(PNR) -log $(LOGS)/check_floorplan_wider.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep '^FAIL' $(LOGS)/check_floorplan_wider.log; test $$status -ne 0
	grep -q '^FAIL  die .* is the frozen box' $(LOGS)/check_floorplan_wider.log

# Hand-off views of the final layout: netlist, constraints, abstract, timing model
# at each corner, GDS and SPEF
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_DB := $(BUILD_DIR)/6_final.odb
HANDOFF_INPUTS := $(HANDOFF_DB) flow/handoff.tcl flow/handoff_open.tcl constraints/handoff.sdc constraints/port_reference.tcl $(CONSTRAINTS)

# One corner a session, each with its own SDC; the slow one also writes the netlist and
# abstract.
$(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib: $(HANDOFF_INPUTS)
	HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(BUILD_DIR)/6_final.spef \
	  $(PNR) -log $(LOGS)/handoff_slow.log flow/handoff.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_slow.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib: $(HANDOFF_INPUTS)
	HANDOFF_CORNER=fast HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(BUILD_DIR)/6_final.spef \
	  $(PNR) -log $(LOGS)/handoff_fast.log flow/handoff.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_fast.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff-gds: $(HANDOFF_DIR)/$(DESIGN_TOP).gds

$(HANDOFF_DIR)/$(DESIGN_TOP).spef: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.spef $@

handoff-spef: $(HANDOFF_DIR)/$(DESIGN_TOP).spef

# Shift mode at each corner, as plain SDC with the corner's reference like the
# functional ones, so that a top needs none of the sign-off command's SDC helpers
$(HANDOFF_DIR)/$(DESIGN_TOP)_shift_%.sdc: $(HANDOFF_INPUTS)
	HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(BUILD_DIR)/6_final.spef \
	  $(PNR) -log $(LOGS)/handoff_shift_$*.log flow/handoff.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_shift_$*.log; exit 1; }

HANDOFF_SHIFT_SDC := $(HANDOFF_DIR)/$(DESIGN_TOP)_shift_slow.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift_fast.sdc

handoff: $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib $(HANDOFF_SHIFT_SDC) handoff-gds handoff-spef

# Each view read once as a top reads it: two copies of the abstract placed, the GDS in
# KLayout, the netlist with its parasitics and each mode's constraints, and each timing
# model at its own corner. Arguments: the views' folder and the folder for logs. Every
# read runs even when one before it fails.
define handoff_read
	@rm -f $(2)/read_slow.txt $(2)/read_fast.txt; status=0; \
	HANDOFF_LEF=$(1)/$(DESIGN_TOP).lef HANDOFF_NETLIST=$(1)/$(DESIGN_TOP).v \
	  $(PNR) -log $(2)/read_lef.log scripts/handoff_lef.tcl > /dev/null 2>&1 || status=1; \
	grep -E '^(FAIL|pass|note|handoff)' $(2)/read_lef.log; \
	klayout -zz -rd gds=$(1)/$(DESIGN_TOP).gds -rd lef=$(1)/$(DESIGN_TOP).lef -rd netlist=$(1)/$(DESIGN_TOP).v \
	  -r scripts/handoff_gds.py > $(2)/read_gds.log 2>&1 || status=1; \
	grep -E '^(FAIL|pass|note|handoff)' $(2)/read_gds.log; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(2)/read_flat_$$(test $$mode = shift && echo shift_)$$corner.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VIEWS=$(1) \
	      $(PNR) -log $$log scripts/handoff_flat.tcl > /dev/null 2>&1 || status=1; \
	    grep -E '^(FAIL|pass|note|handoff)|^Error' $$log; \
	  done; \
	  slow_figures=$$(test $$corner = fast && echo $(2)/read_slow.txt); \
	  HANDOFF_CORNER=$$corner HANDOFF_LIB=$(1)/$(DESIGN_TOP)_$$corner.lib HANDOFF_LEF=$(1)/$(DESIGN_TOP).lef \
	    HANDOFF_SDC=$(1)/$(DESIGN_TOP)_$$corner.sdc \
	    HANDOFF_FIGURES=$(2)/read_$$corner.txt HANDOFF_SLOW_FIGURES=$$slow_figures \
	    $(PNR) -log $(2)/read_$$corner.log scripts/handoff_lib.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(FAIL|pass|note|handoff)|^Error' $(2)/read_$$corner.log; \
	done; \
	exit $$status
endef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),_slow.lib _fast.lib _shift_slow.sdc _shift_fast.sdc .gds .spef)

handoff-read: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	$(call handoff_read,$(HANDOFF_DIR),$(LOGS))

# Each case under tests/cases/handoff/read edits one view of a copy of the hand-off,
# and the reads must then fail with the line in its file expected.
handoff-read-case: $(HANDOFF_VIEWS)
	@for case in tests/cases/handoff/read/*/; do \
	  name=$$(basename $$case); copy=$(HANDOFF_DIR)_cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for view in $(HANDOFF_DIR)/$(DESIGN_TOP)*; do ln -s $$(realpath $$view) $$copy/; done; \
	  read source target < $$case/view; rm -f $$copy/$$target; \
	  sed -f $$case/edit.sed $(HANDOFF_DIR)/$$source > $$copy/$$target; \
	  $(MAKE) --no-print-directory handoff-read-copy HANDOFF_COPY=$$copy > $$copy/read.log 2>&1; status=$$?; \
	  echo "$$name: $$(grep -m1 '^FAIL' $$copy/read.log)"; \
	  test $$status -ne 0 && grep -qF "$$(cat $$case/expected)" $$copy/read.log \
	    || { echo "$$name: not turned down for its reason, see $$copy/read.log"; exit 1; }; \
	done

handoff-read-copy:
	$(call handoff_read,$(HANDOFF_COPY),$(HANDOFF_COPY))

# Port arcs of each model against the block's own timing through the same ports, with
# the routed parasitics, one corner a session
HANDOFF_COMPARE := $(BUILD_DIR)/handoff_compare

$(HANDOFF_COMPARE)/block_%.txt: $(HANDOFF_DB) scripts/handoff_compare.tcl scripts/handoff_drivers.sdc flow/handoff_open.tcl \
  constraints/handoff.sdc constraints/port_reference.tcl $(CONSTRAINTS)
	HANDOFF_CORNER=$* HANDOFF_SIDE=block HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(BUILD_DIR)/6_final.spef HANDOFF_OUT=$@ \
	  $(PNR) -log $(LOGS)/handoff_compare_block_$*.log scripts/handoff_compare.tcl > /dev/null 2>&1 \
	  || { tail -20 $(LOGS)/handoff_compare_block_$*.log; exit 1; }

# model side: corner, model, block figures, log
define handoff_compare
	HANDOFF_CORNER=$(1) HANDOFF_SIDE=model HANDOFF_LIB=$(2) HANDOFF_BLOCK_FIGURES=$(3) HANDOFF_TOLERANCE_PS=2 \
	  HANDOFF_OUT=$(HANDOFF_COMPARE)/$(notdir $(basename $(4))).txt $(PNR) -log $(4) scripts/handoff_compare.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(interface|depth|texel|pose|pixel|ahb|clock|FAIL|handoff compare|Error)' $(4); exit $$status
endef

handoff-compare: $(HANDOFF_COMPARE)/block_slow.txt $(HANDOFF_COMPARE)/block_fast.txt $(HANDOFF_VIEWS)
	@status=0; \
	( $(call handoff_compare,slow,$(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib,$(HANDOFF_COMPARE)/block_slow.txt,$(LOGS)/handoff_compare_slow.log) ) || status=1; \
	( $(call handoff_compare,fast,$(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib,$(HANDOFF_COMPARE)/block_fast.txt,$(LOGS)/handoff_compare_fast.log) ) || status=1; \
	exit $$status

# The comparison must turn down a slow model whose setup and hold arcs are exchanged.
handoff-compare-case: $(HANDOFF_COMPARE)/block_slow.txt $(HANDOFF_VIEWS)
	sed -f tests/cases/handoff/compare/setup_hold_swapped.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib > $(HANDOFF_COMPARE)/swapped_slow.lib
	( $(call handoff_compare,slow,$(HANDOFF_COMPARE)/swapped_slow.lib,$(HANDOFF_COMPARE)/block_slow.txt,$(LOGS)/handoff_compare_case.log) ) \
	  > /dev/null; test $$? -ne 0
	grep -c 'FAIL$$' $(LOGS)/handoff_compare_case.log

# Worst slack on each interface's port paths with the hand-off constraints and the
# top's drivers: setup at the slow corner, hold at the fast one
handoff-budgets: $(HANDOFF_DB)
	@for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(BUILD_DIR)/6_final.spef \
	    $(PNR) -log $(LOGS)/handoff_budgets_$$corner.log scripts/handoff_budgets.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/handoff_budgets_$$corner.log; exit 1; }; \
	  sed -n '/^port_reference/,/^handoff budgets/p' $(LOGS)/handoff_budgets_$$corner.log; \
	done

.PHONY: handoff-read handoff-read-case handoff-read-copy handoff-compare handoff-compare-case handoff-budgets

# Setup paths at SS within 50 ps of a routed stage (the final one unless named), by
# class and by the units they join: make setup-classes PATHS_STAGE=5_2_detail_route
PATHS_STAGE ?= 6_final
setup-classes: $(BUILD_DIR)/$(PATHS_STAGE).odb
	PATHS_DB=$< PATHS_SPEF=$(BUILD_DIR)/$(PATHS_STAGE).spef PATHS_REPORT=$(BUILD_DIR)/reports/setup_classes_$(PATHS_STAGE).rpt \
	  $(PNR) -log $(LOGS)/setup_classes.log scripts/setup_classes.tcl > /dev/null 2>&1 \
	  || { tail -5 $(LOGS)/setup_classes.log; exit 1; }
	@cat $(BUILD_DIR)/reports/setup_classes_$(PATHS_STAGE).rpt

# picture of the placed layout, drawn by OpenROAD's viewer
picture: $(BUILD_DIR)/3_4_detail_place.odb
	PICTURE_DEF=$(BUILD_DIR)/3_4_detail_place.def PICTURE_PNG=$(BUILD_DIR)/reports/placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(SIGNOFF_NAME).bench --only lock,design,bench,coverage,mutants

# CI's steps, each run on its own so that one failure does not hide the others
TEST_STEPS := signoff-bench ci-flow equiv equiv-cases early early-fast check-floorplan check-floorplan-case

# The steps run in three lanes side by side, each lane one step after another. One
# lane is signoff-bench, which takes longest. One holds the steps on the stages in
# $(BUILD_DIR), because two makes at once would both rewrite their key files. The
# third takes all the others. No tool in them takes more than four threads, so the
# lanes keep to 12 of the 15 cores. Each step's output goes to its own log under
# build/test and is printed whole when the step ends.
TEST_LOGS := build/test
TEST_STAGE_STEPS := ci-flow equiv equiv-cases early check-floorplan check-floorplan-case
TEST_LANE_signoff = $(filter signoff-bench,$(TEST_STEPS))
TEST_LANE_stages = $(filter $(TEST_STAGE_STEPS),$(TEST_STEPS))
TEST_LANE_other = $(filter-out signoff-bench $(TEST_STAGE_STEPS),$(TEST_STEPS))

test-lane-%:
	@for step in $(TEST_LANE_$*); do $(MAKE) --no-print-directory test-step-$$step; done

test-step-%:
	@mkdir -p $(TEST_LOGS); start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(TEST_LOGS)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$$result $$(($$(date +%s) - start))" > $(TEST_LOGS)/$*.result
	@echo "== $*"; cat $(TEST_LOGS)/$*.log; read result seconds < $(TEST_LOGS)/$*.result; \
	echo "== $* $$result in $$seconds s"

test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory -j 3 --output-sync=target test-lane-signoff test-lane-stages test-lane-other || true
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  result=FAILED; seconds=-; \
	  test -f $(TEST_LOGS)/$$step.result && read result seconds < $(TEST_LOGS)/$$step.result; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-24s %-7s %5s s\n' $$step $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)

# clock tree, routing, fill, GDS and the whole sign-off run
-include flow/backend.mk

# the project's own checks: scan shift, reset from unknown state, idle ratio, targets
-include scripts/checks_a.mk
-include scripts/checks_b.mk

# cells and area by unit, class and register
-include scripts/area.mk

# exhaustive width checks of the warp lane's reciprocal and projection
-include scripts/warp_bound.mk

# directed mutants of the slope limit, and the bound that shows one of them equivalent
-include scripts/mutants.mk

# the workload's pixel rate at each speed grade's texel round trip
-include scripts/latency.mk

# the SRC_STRIDE bits that only the stride_bits root sets, a bench run outside sign-off
-include scripts/stride.mk

# the locked bench with the H_SAT checks, on a copy, for the sign-off command's bench runs
-include tb/h_sat.mk

# make -k signoff: the sign-off command and the project's own checks of the final
# layout and its hand-off views, each run even when another fails
OWN_CHECKS := scan-shift scan-shift-cases xprop xprop-cases idle-ratio idle-ratio-case targets targets-case \
  handoff handoff-read handoff-read-case handoff-compare handoff-compare-case clock-trim-case \
  hold-classes hold-classes-case check-spares check-spares-case
own-checks: $(OWN_CHECKS)
signoff-grade: signoff-command own-checks

# Both speed grades, one after the other, since a whole
# sign-off run takes most of the memory. Each grade builds in its own folder, so that
# folder is passed on too.
signoff:
	@status=0; \
	for grade in $(GRADES); do \
	  env -u RTL_FILES $(MAKE) --no-print-directory GRADE=$$grade BUILD_DIR=build/$$grade signoff-grade || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-pins handoff-pins-case || status=1; \
	exit $$status
.PHONY: own-checks signoff signoff-grade signoff-command $(OWN_CHECKS)

# The grades' abstracts must have the same outline and pins, so that a top can take
# either; a copy with one pin moved by a track must be turned down.
GRADE_LEFS := $(foreach grade,$(GRADES),build/$(grade)/handoff/$(DESIGN_TOP).lef)
PINS_CASE := build/handoff_pins_case

handoff-pins:
	@for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade BUILD_DIR=build/$$grade build/$$grade/handoff/$(DESIGN_TOP)_slow.lib || exit 1; \
	done
	python3 scripts/lef_pins.py $(GRADE_LEFS)

handoff-pins-case: handoff-pins
	@mkdir -p $(PINS_CASE)
	sed -f tests/cases/handoff/pins/moved_pin.sed $(lastword $(GRADE_LEFS)) > $(PINS_CASE)/moved_pin.lef
	cmp -s $(lastword $(GRADE_LEFS)) $(PINS_CASE)/moved_pin.lef && { echo "the case's edit changed nothing"; exit 1; } || true
	! python3 scripts/lef_pins.py $(firstword $(GRADE_LEFS)) $(PINS_CASE)/moved_pin.lef > $(PINS_CASE)/moved_pin.log
	grep -F "$$(cat tests/cases/handoff/pins/expected)" $(PINS_CASE)/moved_pin.log
.PHONY: handoff-pins handoff-pins-case

TEST_STEPS += large-bound mark-bound warp-bound stride-bits stride-bits-case

# the footprint stage's boxes in clamped blocks: every point value passes, and a
# box field one bit short must fail
FOOT_DIR := $(BUILD_DIR)/footprint_box
footprint-box-bound:
	@mkdir -p $(FOOT_DIR)
	python3 scripts/footprint_box_bound.py > $(FOOT_DIR)/bound.log 2>&1 || { tail -5 $(FOOT_DIR)/bound.log; exit 1; }
	tail -1 $(FOOT_DIR)/bound.log
	! python3 scripts/footprint_box_bound.py --box-bits 7 > $(FOOT_DIR)/bound_7.log 2>&1
	grep -q 'needs more than 7 bits' $(FOOT_DIR)/bound_7.log
	@echo "a box field of 7 bits fails, as it must"
.PHONY: footprint-box-bound
TEST_STEPS += footprint-box-bound

# the pose port's unit bench, and the two wrong ready registers that it must fail
pose-port:
	$(MAKE) -C tb pose-port pose-port-cases
.PHONY: pose-port
TEST_STEPS += pose-port

# the moment accumulator's unit bench, and the wrong accumulators that it must fail
moment-acc:
	$(MAKE) -C tb moment-acc moment-acc-cases
.PHONY: moment-acc
TEST_STEPS += moment-acc

# the texel cache's prefetch pins unit bench, and the wrong caches that it must fail
texel-cache-pins:
	$(MAKE) -C tb texel-cache-pins texel-cache-pins-cases
.PHONY: texel-cache-pins
TEST_STEPS += texel-cache-pins

# six rules at the block's ports, each a run on the whole block
ports-bench:
	$(MAKE) -C tb ports-bench ports-bench-cases
.PHONY: ports-bench
TEST_STEPS += ports-bench
