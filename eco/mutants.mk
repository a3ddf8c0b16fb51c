# Release 3.2: directed mutants of the H_SAT logic, run on the patched copy's bench

ECO2_MUTANT_DIR := build/eco2_mutants
ECO2_MUTANT_PATCHES := $(sort $(wildcard eco/mutants/*.patch))
ECO2_MUTANTS := $(basename $(notdir $(ECO2_MUTANT_PATCHES)))
ECO2_MUTANT_CASE_DIR := $(ECO2_MUTANT_DIR)/cases

# Each copy builds with one C++ job, so make -j4 eco2-mutants keeps to four cores.
ECO2_MUTANT_BUILD_JOBS ?= 1
ECO2_MUTANT_RUN_SECONDS ?= 300

.PHONY: eco2-mutants eco2-mutants-case

# copy, patch and bench
# Each copy is the patched copy's RTL with one mutant, and its bench is built as
# the sign-off command builds it with Verilator.
eco2_mutant_copy = $(patsubst %/obj,%,$(@D))

define eco2_mutant_build
	@rm -rf $(eco2_mutant_copy) && mkdir -p $(eco2_mutant_copy)/src
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/design.json $(eco2_mutant_copy)/src/
	$(if $(1),patch -d $(eco2_mutant_copy)/src -p1 -s --no-backup-if-mismatch < $(1))
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(ECO2_MUTANT_BUILD_JOBS) --top-module rpu_tb -Mdir $(@D) \
	  $$(python3 -c "import json; d = json.load(open('$(eco2_mutant_copy)/src/design.json')); \
	    print(' '.join('$(eco2_mutant_copy)/src/' + f for f in d['files'] + ['tb/models/fakeram_256x64.v', \
	      'tb/models/kit_cells.sv'] + d['bench']['files']))") \
	  > $(eco2_mutant_copy)/build.log 2>&1 || { tail -20 $(eco2_mutant_copy)/build.log; exit 1; }
endef

$(ECO2_MUTANT_DIR)/unmutated/obj/Vrpu_tb: $(ECO2_DIR)/src.done
	$(call eco2_mutant_build,)

$(ECO2_MUTANT_CASE_DIR)/%/obj/Vrpu_tb: eco/mutant_cases/%.patch $(ECO2_DIR)/src.done
	$(call eco2_mutant_build,$<)

$(ECO2_MUTANT_DIR)/%/obj/Vrpu_tb: eco/mutants/%.patch $(ECO2_DIR)/src.done
	$(call eco2_mutant_build,$<)

# bench runs of one copy
# The runs are the sign-off command's on the patched copy, with axi_err first,
# because it holds the H_SAT checks. They stop at the first run that fails. The
# result is one line: pass, fail or undecided, the run and the first line that
# shows the failure. A time-out or a crash of the simulator decides nothing, so it
# counts as undecided. The arguments are the bench and the case root that stands
# in for the patched copy's.
define eco2_mutant_runs
	@rm -rf $(@D)/runs $@ && mkdir -p $(@D)/runs
	@python3 -c "import json; runs = json.load(open('$(ECO2_DIR)/design.json'))['bench']['plusargs']; \
	  print('\n'.join(sorted(runs, key=lambda r: '+test=axi_err' not in r.split())))" \
	  | sed 's|+cases=$(ECO2_SRC)/tests/cases|+cases=$(2)|' > $(@D)/runs/list.txt
	@grep -q '+test=axi_err' $(@D)/runs/list.txt
	@result=pass; detail="$$(wc -l < $(@D)/runs/list.txt) runs pass"; \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed -nE 's/.*\+test=([a-z_0-9]+).*/\1/p'); \
	  log=$(@D)/runs/$$run.log; \
	  timeout $(ECO2_MUTANT_RUN_SECONDS) $(1) $$plusargs < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then \
	    result=undecided; detail="$$run: exit status $$status, last line: $$last"; break; \
	  elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    first=$$(grep -m1 -E '^(MISMATCH|ERROR|BENCH FAIL|%Error|%Fatal)' $$log); \
	    result=fail; detail="$$run: $${first:-$$last}"; break; \
	  fi; \
	done < $(@D)/runs/list.txt; \
	echo "$$result|$$detail" > $@
endef

$(ECO2_MUTANT_DIR)/unmutated/result: $(ECO2_MUTANT_DIR)/unmutated/obj/Vrpu_tb
	$(call eco2_mutant_runs,$<,$(ECO2_SRC)/tests/cases)

$(ECO2_MUTANT_CASE_DIR)/%/result: $(ECO2_MUTANT_CASE_DIR)/%/obj/Vrpu_tb
	$(call eco2_mutant_runs,$<,$(ECO2_SRC)/tests/cases)

$(ECO2_MUTANT_DIR)/%/result: $(ECO2_MUTANT_DIR)/%/obj/Vrpu_tb
	$(call eco2_mutant_runs,$<,$(ECO2_SRC)/tests/cases)

# the unmutated bench on a case root without files, which must fail
$(ECO2_MUTANT_CASE_DIR)/no_cases/result: $(ECO2_MUTANT_DIR)/unmutated/obj/Vrpu_tb
	@rm -rf $(@D) && mkdir -p $(@D)/empty
	$(call eco2_mutant_runs,$<,$(@D)/empty)

# verdicts by scripts/mutants.mk's report

ECO2_MUTANT_RESULTS := $(addsuffix /result,$(addprefix $(ECO2_MUTANT_DIR)/,$(ECO2_MUTANTS)))
.SECONDARY: $(patsubst %/result,%/obj/Vrpu_tb,$(ECO2_MUTANT_RESULTS)) $(ECO2_MUTANT_CASE_DIR)/comment_only/obj/Vrpu_tb

eco2-mutants: $(ECO2_MUTANT_DIR)/unmutated/result $(ECO2_MUTANT_RESULTS)
	@$(call mutant_report,$(ECO2_MUTANT_DIR)/unmutated,$(addprefix $(ECO2_MUTANT_DIR)/,$(ECO2_MUTANTS)))

# The report must fail on a mutant that changes only a comment, which no run can
# catch, and on an unmutated copy whose runs find no case files.
ECO2_MUTANT_CAUGHT_ONE := $(ECO2_MUTANT_DIR)/$(firstword $(ECO2_MUTANTS))

eco2-mutants-case: $(ECO2_MUTANT_DIR)/unmutated/result $(ECO2_MUTANT_CAUGHT_ONE)/result \
  $(ECO2_MUTANT_CASE_DIR)/comment_only/result $(ECO2_MUTANT_CASE_DIR)/no_cases/result
	! ( $(call mutant_report,$(ECO2_MUTANT_DIR)/unmutated,$(ECO2_MUTANT_CASE_DIR)/comment_only) ) \
	  > $(ECO2_MUTANT_CASE_DIR)/comment_only/report.log 2>&1
	grep -E '^comment_only +SURVIVED ' $(ECO2_MUTANT_CASE_DIR)/comment_only/report.log
	! ( $(call mutant_report,$(ECO2_MUTANT_CASE_DIR)/no_cases,$(ECO2_MUTANT_CAUGHT_ONE)) ) \
	  > $(ECO2_MUTANT_CASE_DIR)/no_cases/report.log 2>&1
	grep -E '^unmutated copy: FAIL, axi_err: ' $(ECO2_MUTANT_CASE_DIR)/no_cases/report.log
	grep -E '^$(firstword $(ECO2_MUTANTS)) +caught ' $(ECO2_MUTANT_CASE_DIR)/no_cases/report.log
	@echo "eco2 mutants case: a surviving mutant and a failing unmutated copy each fail the report"
