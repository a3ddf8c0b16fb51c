# Release 3.2: the patched copy of the design for STATUS.H_SAT, its synthesis and the
# bench runs of the sign-off command on it

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_TREES := rtl model tb tests
ECO2_TRACKED := $(shell git ls-files $(ECO2_TREES) design.json 2>/dev/null)

.PHONY: eco2-src eco2-synth rpu_eco2-signoff-bench rpu_eco2-signoff-mutants

# The copy is made again whenever the patch or a tracked file of the trees changes.
$(ECO2_DIR)/src.key: $(ECO2_PATCH) eco/design_copy.py $(ECO2_TRACKED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_PATCH) eco/design_copy.py $(ECO2_TRACKED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/src.done: $(ECO2_DIR)/src.key
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREES) design.json $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $(ECO2_PATCH)
	python3 eco/design_copy.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $(ECO2_DIR)/design.json
	@touch $@

eco2-src: $(ECO2_DIR)/src.done

# Synthesis of the copy with the project's script and constraints, in a folder of
# its own, for the cells of the change
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["files"]))')

eco2-synth: $(ECO2_DIR)/src.done
	$(MAKE) --no-print-directory synth BUILD_DIR=build/eco2_synth RTL_FILES="$(ECO2_RTL_FILES)"

# the sign-off command's lock, design and bench checks on the copy; the grades share
# the RTL and the bench, so rpu's configuration stands for both
rpu_eco2-signoff-bench: $(ECO2_DIR)/src.done
	signoff run signoff/rpu_eco2.toml -j $(SIGNOFF_CORES) --out build/signoff/rpu_eco2.bench --only lock,design,bench

rpu_eco2-signoff-mutants: $(ECO2_DIR)/src.done
	signoff run signoff/rpu_eco2.toml -j $(SIGNOFF_CORES) --out build/signoff/rpu_eco2.mutants --only coverage,mutants

TEST_STEPS += rpu_eco2-signoff-bench

# directed mutants of the changed lines
-include eco/mutants.mk

# The patched copy's RTL for an ECO grade's synthesis, read by the Makefile
$(ECO2_DIR)/files.mk: $(ECO2_DIR)/src.done
	python3 -c 'import json; print("ECO2_RTL_FILES := " + " ".join(json.load(open("$(ECO2_DIR)/design.json"))["files"]))' > $@

# The metal-only fix on an ECO grade's routed base: the changed points and their logic
# from the patched copy's netlist, the slack of the nets that it may read, its mapping
# onto the spares' masters, their placement onto free spares, and the stage that
# rewires and routes the layout. The base is brought up to date first.
ifneq ($(ECO_GRADE),)
ECO_DIR := $(BUILD_DIR)/eco
ECO_SPARE_MASTERS := NAND2xp5 NOR2xp33 INVx1 AOI21xp5 OAI21xp5 AOI22xp5 OAI22xp5 XOR2xp5 XNOR2xp5 BUFx2
ECO_LIBS = $(shell echo 'source flow/platform.tcl; puts [join [concat $$slow_libs $$macro_libs]]' | GRADE=$(GRADE) tclsh)
ECO_MAP_LIBS = $(shell echo 'source flow/platform.tcl; puts [join [lsearch -all -inline -regexp $$slow_libs {(INVBUF|SIMPLE|AO|OA)_RVT}]]' | GRADE=$(GRADE) tclsh)
ECO_INSERTED := $(foreach bit,$(shell seq 0 15),scan_out[$(bit)])
# registers whose crossings the common sign-off file lists by name
ECO_CROSSING_SOURCES := u_cfg.u_status.request_q u_cfg.u_status.ack_q
ECO_BASE_FILES := $(addprefix $(ECO_BASE_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef spares.txt scan_chains.txt)

.PHONY: eco-base
# The base builds from main's RTL, so the patched copy's file list, which make exports,
# must not reach it.
eco-base:
	env -u RTL_FILES $(MAKE) --no-print-directory GRADE=$(GRADE) BUILD_DIR=$(ECO_BASE_DIR) final

$(ECO_BASE_FILES): eco-base ;

$(eval $(call stage_key,eco_find,$(ECO_BASE_DIR)/6_final.v $(ECO_BASE_DIR)/6_final.def $(BUILD_DIR)/1_synth.v eco/find_patch.py eco/gates.py eco/assign_spares.py,$(ECO_INSERTED)))
$(ECO_DIR)/points.json: $(BUILD_DIR)/eco_find.key
	@mkdir -p $(@D)
	python3 eco/find_patch.py --liberty $(ECO_LIBS) --base $(ECO_BASE_DIR)/6_final.v --new $(BUILD_DIR)/1_synth.v \
	  --def $(ECO_BASE_DIR)/6_final.def --inserted $(ECO_INSERTED) --patch $(ECO_DIR)/patch.v --points $@.new \
	  --candidates $(ECO_DIR)/candidates.txt > $(LOGS)/eco_find.log 2>&1 || { tail -20 $(LOGS)/eco_find.log; exit 1; }
	@mv $@.new $@
	@grep -E '^find patch: [0-9]+ (registers|gates|nets)' $(LOGS)/eco_find.log

$(eval $(call stage_key,eco_timing,$(ECO_DIR)/points.json $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef flow/eco_timing.tcl $(BACKEND_COMMON),$(PNR_VERSION)))
$(ECO_DIR)/timing.txt: $(BUILD_DIR)/eco_timing.key
	ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_CANDIDATES=$(ECO_DIR)/candidates.txt ECO_TIMING=$@.new \
	  $(PNR) -log $(LOGS)/eco_timing.log flow/eco_timing.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/eco_timing.log; exit 1; }
	@mv $@.new $@

$(eval $(call stage_key,eco_map,$(ECO_DIR)/points.json $(ECO_DIR)/timing.txt eco/patch_sdc.py tools/eco_map.sh,$(SYNTH_VERSION) $(ECO_SPARE_MASTERS)))
$(ECO_DIR)/mapped.v: $(BUILD_DIR)/eco_map.key
	python3 eco/patch_sdc.py --points $(ECO_DIR)/points.json --timing $(ECO_DIR)/timing.txt --period $(CORE_PERIOD_PS) \
	  --out $(ECO_DIR)/patch.sdc
	tools/eco_map.sh $(ECO_DIR)/patch.v $(ECO_DIR)/patch.sdc $@.new "$(addsuffix _ASAP7_75t_R,$(ECO_SPARE_MASTERS))" \
	  $(ECO_MAP_LIBS) > $(LOGS)/eco_map.log 2>&1 || { tail -20 $(LOGS)/eco_map.log; exit 1; }
	@mv $@.new $@
	@$(SYNTH_SUMMARY) $(LOGS)/eco_map.log

$(eval $(call stage_key,eco_assign,$(ECO_DIR)/points.json $(ECO_DIR)/mapped.v $(ECO_DIR)/timing.txt $(ECO_BASE_DIR)/6_final.def $(ECO_BASE_DIR)/spares.txt eco/assign_spares.py eco/gates.py,))
$(ECO_DIR)/connections.tcl: $(BUILD_DIR)/eco_assign.key
	python3 eco/assign_spares.py --liberty $(ECO_LIBS) --points $(ECO_DIR)/points.json --mapped $(ECO_DIR)/mapped.v \
	  --def $(ECO_BASE_DIR)/6_final.def --spares $(ECO_BASE_DIR)/spares.txt --timing $(ECO_DIR)/timing.txt \
	  --connections $@.new --used $(BUILD_DIR)/spares_used.txt \
	  --crossing-sources $(ECO_CROSSING_SOURCES) --crossings $(ECO_DIR)/crossings.toml > $(LOGS)/eco_assign.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_assign.log; exit 1; }
	@mv $@.new $@
	@cat $(LOGS)/eco_assign.log
	@cmp -s $(ECO_DIR)/crossings.toml signoff/$(SIGNOFF_NAME)_crossings.toml \
	  || { echo "eco: signoff/$(SIGNOFF_NAME)_crossings.toml differs from the spares that this fix uses: copy $(ECO_DIR)/crossings.toml"; exit 1; }

$(BUILD_DIR)/spares_used.txt $(ECO_DIR)/crossings.toml: $(ECO_DIR)/connections.tcl ;
# The spare table and the scan chains are the base's, which the fix leaves as they are.
$(BUILD_DIR)/spares.txt $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/%: $(ECO_BASE_DIR)/%
	cp $< $@

# The layout: the edits, the touched nets routed in a scratch design with all others
# held, their routes spliced into the edited DEF, and the final views. The masks that
# changed are reported against the base.
ECO_ROUTE_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_finish.tcl eco/route_splice.py $(ECO_HOOKS)
$(eval $(call stage_key,6_final,$(ECO_DIR)/connections.tcl $(ECO_BASE_DIR)/6_final.odb $(ECO_ROUTE_SCRIPTS) $(BACKEND_COMMON),$(PNR_VERSION)))
$(BUILD_DIR)/6_final.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.key | $(BUILD_DIR)/spares.txt $(BUILD_DIR)/scan_chains.txt
	ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_CONNECTIONS=$(ECO_DIR)/connections.tcl \
	  $(PNR) -log $(LOGS)/eco_edit.log flow/eco.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/eco_edit.log; exit 1; }
	@grep -E '^eco' $(LOGS)/eco_edit.log
	$(PNR) -log $(LOGS)/eco_route.log flow/eco_route.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/eco_route.log; exit 1; }
	@grep -E '^eco' $(LOGS)/eco_route.log
	python3 eco/route_splice.py --scratch $(ECO_DIR)/routed_scratch.def --edited $(ECO_DIR)/edited.def \
	  --touched $(ECO_DIR)/touched.txt --out $(ECO_DIR)/routed.def
	$(PNR) -log $(LOGS)/6_final.log flow/eco_finish.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }
	@grep -E '^eco' $(LOGS)/6_final.log
	python3 eco/layer_diff.py $(ECO_BASE_DIR)/6_final.def $(BUILD_DIR)/6_final.def > $(BUILD_DIR)/reports/layer_diff.rpt
	@cat $(BUILD_DIR)/reports/layer_diff.rpt

# The ECO's abstract must equal its base's pin for pin, since the top sees the fix
# only in STATUS.
.PHONY: eco-handoff-pins
eco-handoff-pins: $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib
	env -u RTL_FILES $(MAKE) --no-print-directory GRADE=$(GRADE) BUILD_DIR=$(ECO_BASE_DIR) \
	  $(ECO_BASE_DIR)/handoff/$(DESIGN_TOP)_slow.lib
	python3 scripts/lef_pins.py $(ECO_BASE_DIR)/handoff/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef
endif
