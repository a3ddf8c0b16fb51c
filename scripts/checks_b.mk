# Idle ratio, spare cells and the layout targets that sign-off does not measure

IDLE_WORK := $(BUILD_DIR)/idle_ratio
IDLE_INPUTS = IDLE_NETLIST=$(BUILD_DIR)/6_final.v IDLE_SPEF=$(BUILD_DIR)/6_final.spef IDLE_SDC=constraints/func.sdc \
  IDLE_WORK=$(IDLE_WORK) IDLE_LIMIT_PCT=15

.PHONY: idle-ratio idle-ratio-slow idle-ratio-case targets targets-case

# The limit is judged at both corners from one simulation, and so on the stricter one,
# which is SS: leakage is largest there and the full-load power smallest.
idle-ratio: $(BUILD_DIR)/6_final.odb
	$(IDLE_INPUTS) SIM_ACTIVITY=$(SIM_ACTIVITY) tclsh scripts/idle_ratio.tcl; typical=$$?; \
	$(IDLE_INPUTS) IDLE_CORNER=slow IDLE_ACTIVITY=$(IDLE_WORK)/activity IDLE_WORK=$(IDLE_WORK)/slow \
	  tclsh scripts/idle_ratio.tcl; slow=$$?; \
	test $$typical -eq 0 -a $$slow -eq 0

# the slow corner alone, with its own simulation
idle-ratio-slow: $(BUILD_DIR)/6_final.odb
	$(IDLE_INPUTS) IDLE_CORNER=slow IDLE_WORK=$(BUILD_DIR)/idle_ratio_slow SIM_ACTIVITY=$(SIM_ACTIVITY) tclsh scripts/idle_ratio.tcl

# Each activity folder under tests/cases/idle_ratio must be turned down, with the reason
# in its file expected, before any power is computed.
# They run in a folder of their own, so that the power logs of make idle-ratio stay.
IDLE_CASE_WORK := $(IDLE_WORK)_case

idle-ratio-case:
	@mkdir -p $(IDLE_CASE_WORK)
	@for case in tests/cases/idle_ratio/*/; do \
	  $(IDLE_INPUTS) IDLE_WORK=$(IDLE_CASE_WORK) IDLE_ACTIVITY=$$case tclsh scripts/idle_ratio.tcl > $(IDLE_CASE_WORK)/case.log 2>&1; \
	  status=$$?; reason=$$(grep -m1 '^FAIL' $(IDLE_CASE_WORK)/case.log); echo "$$case $$reason"; \
	  test $$status -ne 0 && grep -qF "$$(cat $$case/expected)" $(IDLE_CASE_WORK)/case.log \
	    || { echo "$$case: not turned down for its reason"; exit 1; }; \
	done

# Floorplan and scan rules of the placed design, then the targets of the routed one
define check_targets
	CHECK_DEF=$(1) CHECK_NETLIST=$(BUILD_DIR)/1_synth.v \
	  $(PNR) -log $(LOGS)/$(2)_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  floorplan=$$?; grep -E '^(FAIL|floorplan check)' $(LOGS)/$(2)_floorplan.log; \
	TARGETS_DEF=$(1) TARGETS_SPEF=$(BUILD_DIR)/6_final.spef \
	  openroad -threads 4 -no_splash -exit scripts/targets.tcl > $(LOGS)/$(2).log 2>&1; \
	  status=$$?; grep -E '^(FAIL|pass|note|targets)' $(LOGS)/$(2).log; \
	  test $$floorplan -eq 0 -a $$status -eq 0
endef

targets: $(BUILD_DIR)/6_final.odb
	$(call check_targets,$(BUILD_DIR)/6_final.def,targets)

# Copies of the final DEF, one with a macro turned R90 and one with its logic cells made
# SLVT, must each be turned down for that reason.
targets-case: $(BUILD_DIR)/6_final.odb
	sed -f tests/cases/targets/macro_r90.sed $(BUILD_DIR)/6_final.def > $(BUILD_DIR)/targets_r90.def
	$(call check_targets,$(BUILD_DIR)/targets_r90.def,targets_r90); test $$? -ne 0
	grep '^FAIL  macro u_cache.u_bank1.u_macro is R90' $(LOGS)/targets_r90_floorplan.log
	sed -f tests/cases/targets/slvt_cells.sed $(BUILD_DIR)/6_final.def > $(BUILD_DIR)/targets_slvt.def
	$(call check_targets,$(BUILD_DIR)/targets_slvt.def,targets_slvt); test $$? -ne 0
	grep '^FAIL  SLVT' $(LOGS)/targets_slvt.log

# Every spare of the spare table in the final layout as the spare stage made it: same
# master, dont_touch, inputs on its group's tie net and outputs open, the flops' scan
# outputs aside
.PHONY: check-spares check-spares-case check-spares-eco-case

# An ECO grade's layout is its base grade's with some spares rewired, and the ECO
# stage lists those it used. The check then holds the listed spares to the list and
# their flops' clock and scan pins to the base layout, and the table is the base's.
# The layout and the list come from the ECO stage.
ifneq ($(ECO_GRADE),)
SPARES_BASE_DB ?= $(ECO_BASE_DIR)/6_final.odb
SPARES_USED ?= $(BUILD_DIR)/spares_used.txt
endif
SPARES_TABLE ?= $(if $(SPARES_BASE_DB),$(dir $(SPARES_BASE_DB)),$(BUILD_DIR)/)spares.txt
SPARES_ECO_INPUTS = $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED) SPARES_BASE_DB=$(SPARES_BASE_DB))
SPARES_LAYOUT := $(BUILD_DIR)/6_final.odb $(SPARES_USED)

check-spares: $(SPARES_LAYOUT)
	@mkdir -p $(LOGS)
	SPARES_DB=$(BUILD_DIR)/6_final.odb SPARES_TABLE=$(SPARES_TABLE) $(SPARES_ECO_INPUTS) \
	  $(PNR) -log $(LOGS)/check_spares.log scripts/check_spares.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(FAIL|pass|note|spares check)' $(LOGS)/check_spares.log; exit $$status

# The ECO mode on a copy of the base layout with a NAND2 and a flop of one group wired
# as a fix would wire them. With both listed the copy must pass, and the report must
# read them as the two used. It must fail with the used flop's SI moved, with the
# NAND2 left out of the list, and on a list and a copy spoiled around the used spares.
# The lines of the last are matched up to the names that differ between the grades.
SPARES_ECO_CASE := $(BUILD_DIR)/spares_eco_case
SPARES_CASE_BASE := $(or $(SPARES_BASE_DB),$(BUILD_DIR)/6_final.odb)

# database, used list and log of one check against the base layout
spares_eco_check = SPARES_DB=$(1) SPARES_TABLE=$(SPARES_TABLE) SPARES_USED=$(2) SPARES_BASE_DB=$(SPARES_CASE_BASE) \
  $(PNR) -log $(SPARES_ECO_CASE)/$(3).log scripts/check_spares.tcl > /dev/null 2>&1

# case script, input database and output database
spares_eco_edit = SPARES_DB=$(2) SPARES_BROKEN=$(3) \
  $(PNR) -log $(3:.odb=_edit.log) tests/cases/spares/$(1).tcl > /dev/null 2>&1 || { tail -5 $(3:.odb=_edit.log); exit 1; }

define spares_eco_cases
	@mkdir -p $(SPARES_ECO_CASE)
	SPARES_DB=$(SPARES_CASE_BASE) SPARES_ECO=$(SPARES_ECO_CASE)/wired.odb SPARES_ECO_DEF=$(SPARES_ECO_CASE)/wired.def \
	  $(PNR) -log $(SPARES_ECO_CASE)/wire.log tests/cases/spares/eco_wire.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SPARES_ECO_CASE)/wire.log; exit 1; }
	$(call spares_eco_check,$(SPARES_ECO_CASE)/wired.odb,tests/cases/spares/eco_used.txt,wired) \
	  || { grep '^FAIL' $(SPARES_ECO_CASE)/wired.log; exit 1; }
	grep -x 'spares check: 0 failed' $(SPARES_ECO_CASE)/wired.log
	python3 scripts/spares_report.py $(SPARES_TABLE) $(SPARES_ECO_CASE)/wired.def tests/cases/spares/eco_used.txt \
	  > $(SPARES_ECO_CASE)/report.log
	grep -E '^spares report: 3770 spares, 2 used, 3768 free, 0 failed$$' $(SPARES_ECO_CASE)/report.log
	$(call spares_eco_edit,eco_move_si,$(SPARES_ECO_CASE)/wired.odb,$(SPARES_ECO_CASE)/moved.odb)
	! $(call spares_eco_check,$(SPARES_ECO_CASE)/moved.odb,tests/cases/spares/eco_used.txt,moved)
	grep -F 'FAIL  1 spare flops whose CLK, SE or SI differ from the base layout, such as spare_u_cfg_status_0_SDFHx1_1/SI (' \
	  $(SPARES_ECO_CASE)/moved.log
	grep -x 'spares check: 1 failed' $(SPARES_ECO_CASE)/moved.log
	grep -v NAND2 tests/cases/spares/eco_used.txt > $(SPARES_ECO_CASE)/used_missing.txt
	! $(call spares_eco_check,$(SPARES_ECO_CASE)/wired.odb,$(SPARES_ECO_CASE)/used_missing.txt,unlisted)
	grep -xF 'FAIL  1 spares wired but not in the used list, such as spare_u_cfg_status_0_NAND2xp5_1 (A, B, Y)' \
	  $(SPARES_ECO_CASE)/unlisted.log
	$(call spares_eco_edit,eco_spoil,$(SPARES_ECO_CASE)/wired.odb,$(SPARES_ECO_CASE)/spoiled.odb)
	! $(call spares_eco_check,$(SPARES_ECO_CASE)/spoiled.odb,tests/cases/spares/eco_used_wrong.txt,spoiled)
	@while read -r line; do \
	  grep -qF "$$line" $(SPARES_ECO_CASE)/spoiled.log || { echo "not turned down for: $$line"; exit 1; }; \
	  echo "$$line"; \
	done < tests/cases/spares/eco_expected
endef

check-spares-eco-case: $(SPARES_CASE_BASE)
	$(spares_eco_cases)

# A copy of the final layout with four spares spoiled, one way each, must fail on
# each of them, and the ECO mode's cases above must give their results.
SPARES_CASE := $(BUILD_DIR)/spares_case

check-spares-case: $(SPARES_LAYOUT) $(SPARES_CASE_BASE)
	@mkdir -p $(SPARES_CASE)
	SPARES_DB=$(BUILD_DIR)/6_final.odb SPARES_BROKEN=$(SPARES_CASE)/broken.odb \
	  $(PNR) -log $(SPARES_CASE)/break.log tests/cases/spares/break.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SPARES_CASE)/break.log; exit 1; }
	! SPARES_DB=$(SPARES_CASE)/broken.odb SPARES_TABLE=$(SPARES_TABLE) $(SPARES_ECO_INPUTS) \
	  $(PNR) -log $(SPARES_CASE)/check.log scripts/check_spares.tcl > /dev/null 2>&1
	@while read -r line; do \
	  grep -qxF "$$line" $(SPARES_CASE)/check.log || { echo "not turned down for: $$line"; exit 1; }; \
	  echo "$$line"; \
	done < tests/cases/spares/expected
	$(spares_eco_cases)

# Spares used and free in the final layout, by place and cell type, for the next fix.
# In an ECO grade the used list must agree with the wiring.
.PHONY: spares-report spares-report-case

spares-report: $(SPARES_LAYOUT)
	@mkdir -p $(BUILD_DIR)/reports
	python3 scripts/spares_report.py $(SPARES_TABLE) $(BUILD_DIR)/6_final.def $(SPARES_USED) > $(BUILD_DIR)/reports/spares_used.rpt
	tail -1 $(BUILD_DIR)/reports/spares_used.rpt

# A copy of the final DEF with one spare's output wired and another spare gone must
# show the first as used and fail on the second. Read with a used list that leaves
# the wired spare out and names a free one, one of another master and a register
# that is no spare, it must fail on each of them. An ECO grade spoils its base's DEF.
spares-report-case: $(SPARES_CASE_BASE)
	@mkdir -p $(SPARES_CASE)
	sed -f tests/cases/spares_report/spoil.sed $(SPARES_CASE_BASE:.odb=.def) > $(SPARES_CASE)/spoiled.def
	! python3 scripts/spares_report.py $(SPARES_TABLE) $(SPARES_CASE)/spoiled.def > $(SPARES_CASE)/report.log
	grep -xF 'used  spare_u_acc_0_NAND2xp5_1' $(SPARES_CASE)/report.log
	grep -xF 'FAIL  spare spare_u_foot_2_XOR2xp5_1 is not in the layout' $(SPARES_CASE)/report.log
	grep -E '^spares report: 3770 spares, 1 used, 3768 free, 1 failed$$' $(SPARES_CASE)/report.log
	! python3 scripts/spares_report.py $(SPARES_TABLE) $(SPARES_CASE)/spoiled.def tests/cases/spares_report/used.txt \
	  > $(SPARES_CASE)/report_used.log
	@while read -r line; do \
	  grep -qxF "$$line" $(SPARES_CASE)/report_used.log || { echo "not turned down for: $$line"; exit 1; }; \
	  echo "$$line"; \
	done < tests/cases/spares_report/used_expected
