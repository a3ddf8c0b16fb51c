# The locked bench and cases with the H_SAT checks: a copy that the sign-off command's
# bench runs use, and directed mutants of the H_SAT logic on it

BENCH_COPY_DIR := build/bench
BENCH_COPY := $(BENCH_COPY_DIR)/src
BENCH_PATCH := tb/h_sat_checks.patch
BENCH_TRACKED := $(shell git ls-files tb tests/cases design.json 2>/dev/null)

.PHONY: bench-copy h-sat-mutants h-sat-mutants-case

# The copy is made again whenever the patch or a tracked file of the bench changes.
$(BENCH_COPY_DIR)/src.key: $(BENCH_PATCH) scripts/bench_copy.py $(BENCH_TRACKED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BENCH_PATCH) scripts/bench_copy.py $(BENCH_TRACKED) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Both grades read the one copy, so a make of each side by side takes a lock, and the
# second finds the copy made.
$(BENCH_COPY_DIR)/design.json: $(BENCH_COPY_DIR)/src.key
	flock $(BENCH_COPY_DIR)/lock sh -c '\
	  test $@ -nt $< && exit 0; \
	  rm -rf $(BENCH_COPY) && mkdir -p $(BENCH_COPY)/tests && \
	  cp -r tb $(BENCH_COPY)/ && cp -r tests/cases $(BENCH_COPY)/tests/ && \
	  patch -d $(BENCH_COPY) -p1 -s --no-backup-if-mismatch < $(BENCH_PATCH) && \
	  python3 scripts/bench_copy.py design.json $(BENCH_COPY) > $@.new && mv $@.new $@'
	@touch $@

bench-copy: $(BENCH_COPY_DIR)/design.json

# every sign-off run reads the copy's description
signoff-bench signoff-command signoff-timing early early-synth: $(BENCH_COPY_DIR)/design.json

# directed mutants
# Each mutant copy is the RTL with one mutant and the bench copy's files, built as the
# sign-off command builds its bench. One C++ job each, so make -j4 keeps to four cores.
HSAT_MUTANT_DIR := build/h_sat_mutants
HSAT_MUTANT_PATCHES := $(sort $(wildcard tests/cases/h_sat_mutants/*.patch))
HSAT_MUTANTS := $(basename $(notdir $(HSAT_MUTANT_PATCHES)))
HSAT_MUTANT_CASE_DIR := $(HSAT_MUTANT_DIR)/cases
HSAT_MUTANT_BUILD_JOBS ?= 1
HSAT_MUTANT_RUN_SECONDS ?= 300

hsat_mutant_copy = $(patsubst %/obj,%,$(@D))

define hsat_mutant_build
	@rm -rf $(hsat_mutant_copy) && mkdir -p $(hsat_mutant_copy)/src
	@cp -r rtl design.json $(BENCH_COPY)/tb $(hsat_mutant_copy)/src/
	$(if $(1),patch -d $(hsat_mutant_copy)/src -p1 -s --no-backup-if-mismatch < $(1))
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(HSAT_MUTANT_BUILD_JOBS) --top-module rpu_tb -Mdir $(@D) \
	  $$(python3 -c "import json; d = json.load(open('$(hsat_mutant_copy)/src/design.json')); \
	    print(' '.join('$(hsat_mutant_copy)/src/' + f for f in d['files'] + ['tb/models/fakeram_256x64.v', \
	      'tb/models/kit_cells.sv'] + d['bench']['files']))") \
	  > $(hsat_mutant_copy)/build.log 2>&1 || { tail -20 $(hsat_mutant_copy)/build.log; exit 1; }
endef

$(HSAT_MUTANT_DIR)/unmutated/obj/Vrpu_tb: $(BENCH_COPY_DIR)/design.json
	$(call hsat_mutant_build,)

$(HSAT_MUTANT_CASE_DIR)/%/obj/Vrpu_tb: tests/cases/h_sat_mutants/%.case $(BENCH_COPY_DIR)/design.json
	$(call hsat_mutant_build,$<)

$(HSAT_MUTANT_DIR)/%/obj/Vrpu_tb: tests/cases/h_sat_mutants/%.patch $(BENCH_COPY_DIR)/design.json
	$(call hsat_mutant_build,$<)

# The runs are the sign-off command's, axi_err first since it holds most H_SAT checks,
# and stop at the first that fails. The result is one line: pass, fail or undecided,
# the run and the first line that shows it. A time-out or a crash decides nothing.
# The arguments are the bench and the case root that stands in for the copy's.
define hsat_mutant_runs
	@rm -rf $(@D)/runs $@ && mkdir -p $(@D)/runs
	@python3 -c "import json; runs = json.load(open('$(BENCH_COPY_DIR)/design.json'))['bench']['plusargs']; \
	  print('\n'.join(sorted(runs, key=lambda r: '+test=axi_err' not in r.split())))" \
	  | sed 's|+cases=$(BENCH_COPY)/tests/cases|+cases=$(2)|' > $(@D)/runs/list.txt
	@grep -q '+test=axi_err' $(@D)/runs/list.txt
	$(call mutant_list_runs,$(1),$(HSAT_MUTANT_RUN_SECONDS))
endef

$(HSAT_MUTANT_DIR)/unmutated/result: $(HSAT_MUTANT_DIR)/unmutated/obj/Vrpu_tb
	$(call hsat_mutant_runs,$<,$(BENCH_COPY)/tests/cases)

$(HSAT_MUTANT_CASE_DIR)/%/result: $(HSAT_MUTANT_CASE_DIR)/%/obj/Vrpu_tb
	$(call hsat_mutant_runs,$<,$(BENCH_COPY)/tests/cases)

$(HSAT_MUTANT_DIR)/%/result: $(HSAT_MUTANT_DIR)/%/obj/Vrpu_tb
	$(call hsat_mutant_runs,$<,$(BENCH_COPY)/tests/cases)

# the unmutated bench on a case root without files, which must fail
$(HSAT_MUTANT_CASE_DIR)/no_cases/result: $(HSAT_MUTANT_DIR)/unmutated/obj/Vrpu_tb
	@rm -rf $(@D) && mkdir -p $(@D)/empty
	$(call hsat_mutant_runs,$<,$(@D)/empty)

# verdicts by scripts/mutants.mk's report
HSAT_MUTANT_RESULTS := $(addsuffix /result,$(addprefix $(HSAT_MUTANT_DIR)/,$(HSAT_MUTANTS)))
.SECONDARY: $(patsubst %/result,%/obj/Vrpu_tb,$(HSAT_MUTANT_RESULTS)) $(HSAT_MUTANT_CASE_DIR)/comment_only/obj/Vrpu_tb

h-sat-mutants: $(HSAT_MUTANT_DIR)/unmutated/result $(HSAT_MUTANT_RESULTS)
	@$(call mutant_report,$(HSAT_MUTANT_DIR)/unmutated,$(addprefix $(HSAT_MUTANT_DIR)/,$(HSAT_MUTANTS)))

# The report must fail on a mutant that changes only a comment, which no run can
# catch, and on an unmutated copy whose runs find no case files.
HSAT_MUTANT_CAUGHT_ONE := $(HSAT_MUTANT_DIR)/$(firstword $(HSAT_MUTANTS))

h-sat-mutants-case: $(HSAT_MUTANT_DIR)/unmutated/result $(HSAT_MUTANT_CAUGHT_ONE)/result \
  $(HSAT_MUTANT_CASE_DIR)/comment_only/result $(HSAT_MUTANT_CASE_DIR)/no_cases/result
	! ( $(call mutant_report,$(HSAT_MUTANT_DIR)/unmutated,$(HSAT_MUTANT_CASE_DIR)/comment_only) ) \
	  > $(HSAT_MUTANT_CASE_DIR)/comment_only/report.log 2>&1
	grep -E '^comment_only +SURVIVED ' $(HSAT_MUTANT_CASE_DIR)/comment_only/report.log
	! ( $(call mutant_report,$(HSAT_MUTANT_CASE_DIR)/no_cases,$(HSAT_MUTANT_CAUGHT_ONE)) ) \
	  > $(HSAT_MUTANT_CASE_DIR)/no_cases/report.log 2>&1
	grep -E '^unmutated copy: FAIL, axi_err: ' $(HSAT_MUTANT_CASE_DIR)/no_cases/report.log
	grep -E '^$(firstword $(HSAT_MUTANTS)) +caught ' $(HSAT_MUTANT_CASE_DIR)/no_cases/report.log
	@echo "H_SAT mutants case: a surviving mutant and a failing unmutated copy each fail the report"
