# SRC_STRIDE bits 11, 12, 14 and 15 on the top-level bench

# Sign-off takes no more than its twelve bench runs, so this root runs here and in CI.
STRIDE_DIR := build/stride_bits
STRIDE_CASES := tests/cases/stride_bits
STRIDE_RUN := +test=config +cases=$(STRIDE_CASES)
STRIDE_MUTANT := tests/cases/stride_mutant/bit14_low.patch
STRIDE_RUN_SECONDS ?= 300

STRIDE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
STRIDE_FILES = $(RTL_FILES) tb/models/fakeram_256x64.v tb/models/kit_cells.sv $(STRIDE_BENCH)

.PHONY: stride-bits stride-bits-case

# One run of the root: argument file, log. The simulator's exit status goes beside the
# log, where a time-out leaves 124.
define stride_run
	@test -n "$(STRIDE_BENCH)" || { echo "stride bits: design.json names no bench files"; exit 1; }
	@printf '%s\n' $(2) > $(1)
	timeout $(STRIDE_RUN_SECONDS) $(call sim_bench,rpu_tb) $(1) $(STRIDE_RUN) < /dev/null > $(3) 2>&1; \
	  echo $$? > $(3).status; grep -E '^(case|summary|BENCH)' $(3); true
endef

# the root against the model, then on the bench
stride-bits:
	@mkdir -p $(STRIDE_DIR)
	python3 -m unittest -q model.tests.test_frame -k stride
	$(call stride_run,$(STRIDE_DIR)/rtl.f,$(STRIDE_FILES),$(STRIDE_DIR)/rtl.log)
	test "$$(cat $(STRIDE_DIR)/rtl.log.status)" = 0
	test "$$(tail -1 $(STRIDE_DIR)/rtl.log)" = "BENCH PASS"
	! grep -q '^BENCH FAIL' $(STRIDE_DIR)/rtl.log

# The run must fail on RTL whose texel cache drops SRC_STRIDE bit 14, and for what that
# breaks: wrong pixels or a texel read outside the source images, not a time-out, a
# crash or a missing file.
stride-bits-case:
	@mkdir -p $(STRIDE_DIR)/bit14_low
	patch -s -o - rtl/rpu_texel_cache.sv $(STRIDE_MUTANT) > $(STRIDE_DIR)/bit14_low/rpu_texel_cache.sv
	$(call stride_run,$(STRIDE_DIR)/bit14_low.f,$(patsubst rtl/rpu_texel_cache.sv,$(STRIDE_DIR)/bit14_low/rpu_texel_cache.sv,$(STRIDE_FILES)),$(STRIDE_DIR)/bit14_low.log)
	test "$$(cat $(STRIDE_DIR)/bit14_low.log.status)" -lt 124
	grep -q '^BENCH FAIL' $(STRIDE_DIR)/bit14_low.log
	! grep -q '^BENCH PASS' $(STRIDE_DIR)/bit14_low.log
	grep -m3 -E '^(MISMATCH|ERROR .*texel read address [0-9a-f]+ outside the source images)' $(STRIDE_DIR)/bit14_low.log
	@echo "stride bits case: the run fails with SRC_STRIDE bit 14 dropped, as it must"
