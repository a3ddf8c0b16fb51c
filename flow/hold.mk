# Hold buffers of the final layout by class, and hold slack lost after global route

HOLD_CASES := tests/cases/hold_classes

.PHONY: hold-classes hold-classes-case hold-loss hold-loss-case

hold-classes: $(BUILD_DIR)/6_final.odb
	HOLD_DB=$(BUILD_DIR)/6_final.odb HOLD_SPEF=$(BUILD_DIR)/6_final.spef HOLD_EARLIER=$(or $(ECO_BASE_DIR),$(BUILD_DIR))/4_1_cts.def \
	  HOLD_REPORT=$(BUILD_DIR)/reports/hold_classes.rpt \
	  $(PNR) -log $(LOGS)/hold_classes.log scripts/hold_classes.tcl > /dev/null 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LOGS)/hold_classes.log | tail -20; exit 1; }
	@cat $(BUILD_DIR)/reports/hold_classes.rpt

# A buffer in front of a latch and one that drives nothing must stop the table, and
# the same cells in front of a flop's D and SI pins must pass.
hold-classes-case:
	@mkdir -p $(LOGS)
	! HOLD_DEF=$(HOLD_CASES)/unknown.def HOLD_SDC=$(HOLD_CASES)/case.sdc HOLD_REPORT=$(LOGS)/hold_classes_unknown.rpt \
	  $(PNR) -log $(LOGS)/hold_classes_unknown.log scripts/hold_classes.tcl > /dev/null 2>&1
	grep '^FAIL hold1: unknown path kind, launch/QN (register) -> capture/D (?)' $(LOGS)/hold_classes_unknown.log
	grep '^FAIL hold2: no hold path runs through it' $(LOGS)/hold_classes_unknown.log
	HOLD_DEF=$(HOLD_CASES)/known.def HOLD_SDC=$(HOLD_CASES)/case.sdc HOLD_REPORT=$(LOGS)/hold_classes_known.rpt \
	  $(PNR) -log $(LOGS)/hold_classes_known.log scripts/hold_classes.tcl > /dev/null 2>&1
	grep -E '^(scan_in|unit_internal) ' $(LOGS)/hold_classes_known.rpt

# Hold slack lost from global route to sign-off's timing at FF, for ends near the
# repair's margin, from a sign-off timing run of this build
SIGNOFF_TIMING ?= $(SIGNOFF_DIR).timing

hold-loss: $(BUILD_DIR)/5_1_global_route.odb
	HOLD_SIGNOFF_TSV=$(SIGNOFF_TIMING)/timing/func/FF/sta.tsv HOLD_REPORT=$(BUILD_DIR)/reports/hold_loss.rpt \
	  $(PNR) -log $(LOGS)/hold_loss.log scripts/hold_loss.tcl > /dev/null 2>&1 \
	  || { grep -E '^Error' $(LOGS)/hold_loss.log | tail -5; exit 1; }
	@cat $(BUILD_DIR)/reports/hold_loss.rpt

# A slack that is no number must stop the comparison.
hold-loss-case:
	@mkdir -p $(LOGS)
	! HOLD_SIGNOFF_TSV=$(HOLD_CASES)/signoff_unread.tsv HOLD_REPORT=$(LOGS)/hold_loss_case.rpt \
	  $(PNR) -log $(LOGS)/hold_loss_case.log scripts/hold_loss.tcl > /dev/null 2>&1
	grep 'unread line in $(HOLD_CASES)/signoff_unread.tsv: slack.*12.3ps' $(LOGS)/hold_loss_case.log
