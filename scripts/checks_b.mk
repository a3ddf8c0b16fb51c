# Idle ratio and the layout targets that sign-off does not measure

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
