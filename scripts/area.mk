# Cells and area of a layout by unit, class and register

AREA_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
AREA_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
AREA_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
  AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(wildcard $(AREA_LIB_DIR)/asap7sc7p5t_$(group).lib*))) \
  $(AREA_LIB_DIR)/fakeram_256x64.lib
AREA_LEF = $(addprefix $(AREA_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef)
AREA_REPORT = python3 scripts/area_report.py --liberty $(AREA_LIBERTY) --lef $(AREA_LEF) --settings flow/settings.tcl \
  --rtl $(RTL_FILES)
AREA_NAME = $(notdir $(abspath $(BUILD_DIR)))
AREA_CASES := tests/cases/area

.PHONY: area-report area-report-case

# The routed netlist with the taps and fill of its DEF and its growth from synthesis,
# then the synthesized netlist alone
area-report:
	@mkdir -p $(BUILD_DIR)/reports
	$(AREA_REPORT) --netlist $(BUILD_DIR)/6_final.v --def $(BUILD_DIR)/6_final.def --title $(AREA_NAME)/6_final.v \
	  --baseline $(BUILD_DIR)/1_synth.v --baseline-title $(AREA_NAME)/1_synth.v > $(BUILD_DIR)/reports/area_final.rst.new
	mv $(BUILD_DIR)/reports/area_final.rst.new $(BUILD_DIR)/reports/area_final.rst
	$(AREA_REPORT) --netlist $(BUILD_DIR)/1_synth.v --title $(AREA_NAME)/1_synth.v > $(BUILD_DIR)/reports/area_synth.rst.new
	mv $(BUILD_DIR)/reports/area_synth.rst.new $(BUILD_DIR)/reports/area_synth.rst

# The known netlist must give a report, and each bad one must fail for its own reason.
define area_case
	! $(AREA_REPORT) --netlist $(AREA_CASES)/$(1).v --title $(1).v > $(BUILD_DIR)/area_case/$(1).log 2>&1
	grep -E '$(2)' $(BUILD_DIR)/area_case/$(1).log
endef

area-report-case:
	@mkdir -p $(BUILD_DIR)/area_case
	$(AREA_REPORT) --netlist $(AREA_CASES)/known.v --title known.v > $(BUILD_DIR)/area_case/known.rst
	$(call area_case,unknown_master,^area report: FAIL: masters without a Liberty view \(1\): NAND2x9_ASAP7_75t_R$$)
	$(call area_case,broken,^area report: FAIL: .*broken.v:21: cannot read instance of INVx1_ASAP7_75t_R$$)
	$(call area_case,unclassified,^area report: FAIL: cells that fit no class rule \(2\): hold1 \(NAND2x1_ASAP7_75t_R\).* spare1 \(INVx1_ASAP7_75t_R\)$$)
	@echo "area report cases: the known netlist passes, the three bad ones fail"
