# Clock tree, routing, fill, GDS and the whole sign-off run

BACKEND_COMMON := flow/corners.tcl flow/platform.tcl flow/settings.tcl flow/units.tcl $(CONSTRAINTS)
ROUTE_THREADS ?= 8
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)

.PHONY: cts route final picture-route picture-spares signoff-command signoff-timing clock-trim-case

# Same scheme as the layout stages, on both corners: name, database before, script
# and settings beside the tool's version. Each stage prints its summary lines.
define backend_stage
$(eval $(call stage_key,$(1),$(2) flow/$(3).tcl $(BACKEND_COMMON),$(PNR_VERSION) $(4)))
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).key
	$$(PNR) -log $(LOGS)/$(1).log flow/$(3).tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -E '^[a-z ,]+: (setup|hold) at ' $(LOGS)/$(1).log
endef

$(eval $(call backend_stage,4_1_cts,$(BUILD_DIR)/3_4_detail_place.odb,cts,$(CTS_OPTIONS) $(HOLD_REPAIR_OPTIONS)))
$(eval $(call backend_stage,5_1_global_route,$(BUILD_DIR)/4_1_cts.odb,global_route,$(HOLD_REPAIR_OPTIONS)))
$(eval $(call backend_stage,5_2_detail_route,$(BUILD_DIR)/5_1_global_route.odb,detail_route))
$(eval $(call backend_stage,5_3_clock_trim,$(BUILD_DIR)/5_2_detail_route.odb,clock_trim))
$(eval $(call backend_stage,5_4_port_hold,$(BUILD_DIR)/5_3_clock_trim.odb,port_hold))
$(eval $(call backend_stage,5_5_vt_recover,$(BUILD_DIR)/5_4_port_hold.odb,vt_recover))
$(eval $(call backend_stage,6_final,$(BUILD_DIR)/5_5_vt_recover.odb,finish))

# The clock trim must stop when it leaves setup or hold under its floor: here a floor
# of 1,000 ps, in a folder of its own.
TRIM_CASE := $(BUILD_DIR)/clock_trim_case
clock-trim-case: $(BUILD_DIR)/5_2_detail_route.odb
	rm -rf $(TRIM_CASE) && mkdir -p $(TRIM_CASE)
	ln -s $(abspath $<) $(TRIM_CASE)/5_2_detail_route.odb
	BUILD_DIR=$(TRIM_CASE) CLOCK_TRIM_SLACK_FLOOR=1000 $(PNR) -log $(TRIM_CASE)/clock_trim.log flow/clock_trim.tcl > /dev/null 2>&1; \
	  test $$? -ne 0 && grep 'clock trim leaves setup at slow at .* under 1000.0 ps' $(TRIM_CASE)/clock_trim.log \
	  && test ! -e $(TRIM_CASE)/5_3_clock_trim.odb

# Only the router gets more threads, and private keeps them from the stages before
# it. The stage recipe expands $(PNR) late for this reason. The port hold stage routes
# too.
$(BUILD_DIR)/5_2_detail_route.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/5_4_port_hold.odb: private PNR_THREADS = $(ROUTE_THREADS)

# GDS of the final DEF
$(eval $(call stage_key,6_final_gds,$(BUILD_DIR)/6_final.odb flow/merge_gds.py,$(shell klayout -v 2>/dev/null)))
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final_gds.key
	klayout -zz -rd def=$(BUILD_DIR)/6_final.def -rd gds=$@ -r flow/merge_gds.py > $(LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final_gds.log; exit 1; }
	@grep '^merge_gds' $(LOGS)/6_final_gds.log

# picture of the routed layout, drawn by OpenROAD's viewer
picture-route: $(BUILD_DIR)/6_final.odb
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(BUILD_DIR)/reports/route.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_route.tcl > $(LOGS)/picture_route.log 2>&1

# where the spare cells stand in the routed layout, drawn from the DEF
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
picture-spares: $(BUILD_DIR)/6_final.odb
	python3 scripts/picture_spares.py $(BUILD_DIR)/6_final.def $(PICTURE_LEFS) $(BUILD_DIR)/reports/spares.png

cts: $(BUILD_DIR)/4_1_cts.odb
route: $(BUILD_DIR)/5_2_detail_route.odb
final: $(BUILD_DIR)/6_final.gds

# The whole run took 42 minutes here and can take up to 36 GB, so nothing else heavy
# should run beside it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-command: $(BUILD_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS)

signoff-timing: $(BUILD_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR).timing --only slack,electrical,clocks

-include flow/hold.mk
