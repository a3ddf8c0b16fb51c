# Release 1.1 ECO: the patched copy of the design and its synthesis

ECO_NAME := rpu_eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_TREES := rtl model tb tests
ECO_TRACKED := $(shell git ls-files $(ECO_TREES) design.json 2>/dev/null)

.PHONY: eco-src eco-synth

# The copy is made again whenever the patch or a tracked file of the trees changes.
$(ECO_DIR)/eco_src.key: $(ECO_PATCH) eco/design_copy.py $(ECO_TRACKED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) eco/design_copy.py $(ECO_TRACKED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/eco_src.done: $(ECO_DIR)/eco_src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	@touch $@

eco-src: $(ECO_DIR)/eco_src.done

# synthesis of the patched copy, with the same script and constraints
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

# The Makefile's own synthesis rule makes it, run again with the copy's files. The
# rule below stands only outside that run.
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/eco_src.done FORCE
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

eco-synth: $(ECO_DIR)/1_synth.v

# The ECO stage on the routed 1.0 layout

ECO_BASE := build/$(DESIGN_TOP)
ECO_LOGS := $(ECO_DIR)/logs
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(addprefix $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef)
ECO_LIBERTY = $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RL]VT_TT_nldm_2*.lib*)
ECO_INPUTS := $(ECO_BASE)/6_final.odb $(ECO_BASE)/scan_chains.txt
ECO_CASES := $(ECO_DIR)/eco_case

.PHONY: eco eco-equiv eco-case

# A make on the ECO's own folder (its checks) takes the stage's results as they are.
ifneq ($(BUILD_DIR),$(ECO_DIR))

# Same scheme as the layout stages' keys. The 1.0 layout is an input file here and is
# never made again by this rule: make final builds it.
define eco_key
$(ECO_DIR)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D) $(ECO_LOGS) $(ECO_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# edit list: the endpoints that differ between the two syntheses and their cones
$(eval $(call eco_key,eco_edits,$(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.v $(ECO_DIR)/1_synth.v eco/netlist_diff.py,eco1_))
$(ECO_DIR)/eco_edits.txt: $(ECO_DIR)/eco_edits.key
	python3 eco/netlist_diff.py --old $(ECO_BASE)/1_synth.v --new $(ECO_DIR)/1_synth.v --routed $(ECO_BASE)/6_final.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --out $@ > $(ECO_LOGS)/eco_edits.log 2>&1 || { cat $(ECO_LOGS)/eco_edits.log; exit 1; }
	@grep -E '^netlist diff: [0-9]+ (endpoints|cone)' $(ECO_LOGS)/eco_edits.log

# The port step rewrites the stage's layout in place, so both run in one recipe.
$(eval $(call eco_key,6_final,$(ECO_INPUTS) $(ECO_DIR)/eco_edits.txt eco/eco1.tcl eco/eco1_ports.tcl eco/eco_procs.tcl constraints/handoff.sdc $(BACKEND_COMMON),$(PNR_VERSION) $(HOLD_REPAIR_OPTIONS) $(ROUTE_THREADS)))
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.key
	BUILD_DIR=$(ECO_DIR) ECO_BASE_DIR=$(ECO_BASE) ECO_EDITS=$(ECO_DIR)/eco_edits.txt ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -log $(ECO_LOGS)/6_final.log eco/eco1.tcl > /dev/null 2>&1 || { grep -E '^eco|Error' $(ECO_LOGS)/6_final.log | tail -20; exit 1; }
	@grep -E '^eco: (cells added|[0-9]+ endpoints)|^eco: (setup|hold) at ' $(ECO_LOGS)/6_final.log
	BUILD_DIR=$(ECO_DIR) ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -log $(ECO_LOGS)/6_final_ports.log eco/eco1_ports.tcl > /dev/null 2>&1 || { grep -E '^eco ports|Error' $(ECO_LOGS)/6_final_ports.log | tail -20; exit 1; }
	@grep -E '^eco ports(: [0-9]|, hand-off)' $(ECO_LOGS)/6_final_ports.log

$(eval $(call eco_key,6_final_gds,$(ECO_DIR)/6_final.odb flow/merge_gds.py,$(shell klayout -v 2>/dev/null)))
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final_gds.key
	klayout -zz -rd def=$(ECO_DIR)/6_final.def -rd gds=$@ -r flow/merge_gds.py > $(ECO_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_final_gds.log; exit 1; }
	@grep '^merge_gds' $(ECO_LOGS)/6_final_gds.log

eco: $(ECO_DIR)/6_final.gds

# the routed ECO netlist against the patched RTL
eco-equiv: $(ECO_DIR)/6_final.odb
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV) $(ECO_DIR)/6_final.v $(ECO_DIR)/1_synth_hints $(ECO_DIR)/equiv_final

# Each check of the ECO must fail on its bad input: the netlist diff on two equal
# netlists and on a patched netlist that lost a register, the stage on an edit list
# whose leaf is not in the database and on one that leaves an input open, the port
# step with a floor that no port path meets, and the checks of slack, scan chains, placement and routing on a layout that breaks each.
eco-case: $(ECO_DIR)/6_final.odb $(ECO_DIR)/eco_edits.txt
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	! python3 eco/netlist_diff.py --old $(ECO_BASE)/1_synth.v --new $(ECO_BASE)/1_synth.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --out $(ECO_CASES)/same.txt > $(ECO_CASES)/same.log 2>&1
	grep '^netlist diff: FAIL: the netlists have no endpoint that differs' $(ECO_CASES)/same.log
	sed -f tests/cases/eco/lost_register.sed $(ECO_DIR)/1_synth.v > $(ECO_CASES)/lost_register.v
	! python3 eco/netlist_diff.py --old $(ECO_BASE)/1_synth.v --new $(ECO_CASES)/lost_register.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --out $(ECO_CASES)/lost_register.txt > $(ECO_CASES)/lost_register.log 2>&1
	grep '^netlist diff: FAIL: 2 endpoints of the old netlist are not in the patched one' $(ECO_CASES)/lost_register.log
	sed -f tests/cases/eco/missing_leaf.sed $(ECO_DIR)/eco_edits.txt > $(ECO_CASES)/missing_leaf.txt
	! BUILD_DIR=$(ECO_CASES) ECO_BASE_DIR=$(ECO_BASE) ECO_EDITS=$(ECO_CASES)/missing_leaf.txt \
	  $(PNR) -log $(ECO_CASES)/missing_leaf.log eco/eco1.tcl > /dev/null 2>&1
	grep 'eco: instance .*_missing not found in the database' $(ECO_CASES)/missing_leaf.log
	sed -f tests/cases/eco/open_input.sed $(ECO_DIR)/eco_edits.txt > $(ECO_CASES)/open_input.txt
	! BUILD_DIR=$(ECO_CASES) ECO_BASE_DIR=$(ECO_BASE) ECO_EDITS=$(ECO_CASES)/open_input.txt \
	  $(PNR) -log $(ECO_CASES)/open_input.log eco/eco1.tcl > /dev/null 2>&1
	grep 'eco: input eco1_.* is left open' $(ECO_CASES)/open_input.log
	test ! -e $(ECO_CASES)/6_final.odb
	mkdir -p $(ECO_CASES)/ports && cp $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_CASES)/ports/
	! BUILD_DIR=$(ECO_CASES)/ports PORT_HOLD_MARGIN=-1000 PORT_HOLD_FLOOR=1000 \
	  $(PNR) -log $(ECO_CASES)/ports.log eco/eco1_ports.tcl > /dev/null 2>&1
	grep 'eco ports: .* register inputs behind data ports still under 1000 ps of hold at FF' $(ECO_CASES)/ports.log
	BUILD_DIR=$(ECO_CASES) ECO_BASE_DIR=$(ECO_BASE) ECO_DIR=$(ECO_DIR) \
	  $(PNR) -log $(ECO_CASES)/checks.log tests/cases/eco/checks.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^eco case' $(ECO_CASES)/checks.log; test $$status -eq 0

else
eco eco-equiv eco-case:
	@echo "$@ runs from the 1.0 build folder, not from $(BUILD_DIR)"; exit 1
endif

# directed mutants of the changed lines
-include eco/mutants.mk

# The quotient register's overflow flag can't mark a tile on its own with 16-bit
# samples: a bound over every sample count, which must fail for 18-bit samples.
# The search and the screen back it with the model's own arithmetic (about 2 minutes).
.PHONY: eco-large-bound eco-large-search
eco-large-bound: $(ECO_DIR)/eco_src.done
	PYTHONPATH=$(ECO_SRC) python3 eco/large_flag/large_bound.py > $(ECO_DIR)/large_bound.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/large_bound.log; exit 1; }
	grep -E '^(smallest ratio|no tile)' $(ECO_DIR)/large_bound.log
	! PYTHONPATH=$(ECO_SRC) python3 eco/large_flag/large_bound.py --quick --depth-bits 18 > $(ECO_DIR)/large_bound_18.log 2>&1
	grep -x 'AssertionError: 3' $(ECO_DIR)/large_bound_18.log

eco-large-search: $(ECO_DIR)/eco_src.done
	PYTHONPATH=$(ECO_SRC) python3 eco/large_flag/screen.py 3 > $(ECO_DIR)/large_screen.log
	PYTHONPATH=$(ECO_SRC) python3 eco/large_flag/screen.py 4 >> $(ECO_DIR)/large_screen.log
	cat $(ECO_DIR)/large_screen.log
	PYTHONPATH=$(ECO_SRC) python3 eco/large_flag/large_search.py > $(ECO_DIR)/large_search.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/large_search.log; exit 1; }
	grep -E '^ *(tiles|large, numerators|mutant differs):' $(ECO_DIR)/large_search.log
	grep -qx '  mutant differs: 0' $(ECO_DIR)/large_search.log

# the 1.1 timing models against those of 1.0, after make handoff on both layouts
.PHONY: eco-handoff-arcs
eco-handoff-arcs:
	@for corner in slow fast; do \
	  python3 scripts/handoff_arcs.py $(ECO_BASE)/handoff/$(DESIGN_TOP)_$$corner.lib $(ECO_DIR)/handoff/$(DESIGN_TOP)_$$corner.lib || exit 1; \
	done
