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
