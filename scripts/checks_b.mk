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
.PHONY: check-spares check-spares-case

check-spares: $(BUILD_DIR)/6_final.odb
	SPARES_DB=$(BUILD_DIR)/6_final.odb SPARES_TABLE=$(BUILD_DIR)/spares.txt \
	  $(PNR) -log $(LOGS)/check_spares.log scripts/check_spares.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(FAIL|pass|note|spares check)' $(LOGS)/check_spares.log; exit $$status

# A copy of the final layout with four spares spoiled, one way each, must fail on
# each of them.
SPARES_CASE := $(BUILD_DIR)/spares_case

check-spares-case: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(SPARES_CASE)
	SPARES_DB=$(BUILD_DIR)/6_final.odb SPARES_BROKEN=$(SPARES_CASE)/broken.odb \
	  $(PNR) -log $(SPARES_CASE)/break.log tests/cases/spares/break.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SPARES_CASE)/break.log; exit 1; }
	! SPARES_DB=$(SPARES_CASE)/broken.odb SPARES_TABLE=$(BUILD_DIR)/spares.txt \
	  $(PNR) -log $(SPARES_CASE)/check.log scripts/check_spares.tcl > /dev/null 2>&1
	@while read -r line; do \
	  grep -qxF "$$line" $(SPARES_CASE)/check.log || { echo "not turned down for: $$line"; exit 1; }; \
	  echo "$$line"; \
	done < tests/cases/spares/expected

# Spares used and free in the final layout, by place and cell type, for the next fix
.PHONY: spares-report spares-report-case

spares-report: $(BUILD_DIR)/6_final.odb
	python3 scripts/spares_report.py $(BUILD_DIR)/spares.txt $(BUILD_DIR)/6_final.def > $(BUILD_DIR)/reports/spares_used.rpt
	tail -1 $(BUILD_DIR)/reports/spares_used.rpt

# A copy of the final DEF with one spare's output wired and another spare gone must
# show the first as used and fail on the second.
spares-report-case: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(SPARES_CASE)
	sed -f tests/cases/spares_report/spoil.sed $(BUILD_DIR)/6_final.def > $(SPARES_CASE)/spoiled.def
	! python3 scripts/spares_report.py $(BUILD_DIR)/spares.txt $(SPARES_CASE)/spoiled.def > $(SPARES_CASE)/report.log
	grep -xF 'used  spare_u_acc_0_NAND2xp5_1' $(SPARES_CASE)/report.log
	grep -xF 'FAIL  spare spare_u_foot_2_XOR2xp5_1 is not in the layout' $(SPARES_CASE)/report.log
	grep -E '^spares report: 3770 spares, 1 used, 3768 free, 1 failed$$' $(SPARES_CASE)/report.log
