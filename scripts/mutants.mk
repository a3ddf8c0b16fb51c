# Directed mutants of the slope limit's logic, run on the top-level bench

MUTANT_DIR := build/slope_mutants
MUTANT_TREES := rtl model tb tests design.json
MUTANT_TRACKED := $(shell git ls-files $(MUTANT_TREES) 2>/dev/null)
MUTANT_PATCHES := $(sort $(wildcard tests/cases/slope_mutants/*.patch))
MUTANTS := $(basename $(notdir $(MUTANT_PATCHES)))
MUTANT_CASE_DIR := $(MUTANT_DIR)/cases

# Each copy builds with one C++ job, so make -j4 slope-mutants keeps to four cores.
MUTANT_BUILD_JOBS ?= 1
MUTANT_RUN_SECONDS ?= 300

.PHONY: slope-mutants slope-mutants-case large-bound large-search mark-bound

# The copies are made again only when a tracked file of the trees changes.
$(MUTANT_DIR)/src.key: $(MUTANT_TRACKED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(MUTANT_TRACKED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copy, patch and bench
# The bench is the copy's own, built the way the sign-off command builds it with
# Verilator, so the copies share nothing but the source tree they start from.
mutant_copy = $(patsubst %/obj,%,$(@D))

define mutant_build
	@rm -rf $(mutant_copy) && mkdir -p $(mutant_copy)
	@mkdir -p $(mutant_copy)/src && cp -r $(MUTANT_TREES) $(mutant_copy)/src/
	$(if $(1),patch -d $(mutant_copy)/src -p1 -s --no-backup-if-mismatch < $(1))
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(MUTANT_BUILD_JOBS) --top-module rpu_tb -Mdir $(@D) \
	  $$(python3 -c "import json; d = json.load(open('$(mutant_copy)/src/design.json')); \
	    print(' '.join('$(mutant_copy)/src/' + f for f in d['files'] + ['tb/models/fakeram_256x64.v', \
	      'tb/models/kit_cells.sv'] + d['bench']['files']))") \
	  > $(mutant_copy)/build.log 2>&1 || { tail -20 $(mutant_copy)/build.log; exit 1; }
endef

$(MUTANT_DIR)/unmutated/obj/Vrpu_tb: $(MUTANT_DIR)/src.key
	$(call mutant_build,)

$(MUTANT_CASE_DIR)/%/obj/Vrpu_tb: tests/cases/slope_mutants/cases/%.patch $(MUTANT_TRACKED)
	$(call mutant_build,$<)

$(MUTANT_DIR)/%/obj/Vrpu_tb: tests/cases/slope_mutants/%.patch $(MUTANT_TRACKED)
	$(call mutant_build,$<)

# bench runs of one copy
# The runs are the sign-off command's, with holes first, because it holds the
# plane_limits tiles and the reset inside a marked tile. They stop at the first run
# that fails. The result is one line: pass, fail or undecided, the run and the first
# line that shows the failure. A time-out or a crash of the simulator decides
# nothing, so it counts as undecided rather than as a failure. The arguments are the
# bench and the case folder.
define mutant_runs
	@rm -rf $(@D)/runs $@ && mkdir -p $(@D)/runs
	@python3 -c "import json; runs = json.load(open('design.json'))['bench']['plusargs']; \
	  print('\n'.join(sorted(runs, key=lambda r: '+test=holes' not in r.split())))" \
	  | sed 's|$$| +cases=$(2)|' > $(@D)/runs/list.txt
	@grep -q '+test=holes' $(@D)/runs/list.txt
	$(call mutant_list_runs,$(1),$(MUTANT_RUN_SECONDS))
endef

# The runs of $(@D)/runs/list.txt, one line of plusargs each, with the bench and a
# time-out in seconds for each run
define mutant_list_runs
	@result=pass; detail="$$(wc -l < $(@D)/runs/list.txt) runs pass"; \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed -nE 's/.*\+test=([a-z_0-9]+).*/\1/p'); \
	  log=$(@D)/runs/$$run.log; \
	  timeout $(2) $(1) $$plusargs < /dev/null > $$log 2>&1; \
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

$(MUTANT_DIR)/unmutated/result: $(MUTANT_DIR)/unmutated/obj/Vrpu_tb
	$(call mutant_runs,$<,$(@D)/src/tests/cases)

$(MUTANT_CASE_DIR)/%/result: $(MUTANT_CASE_DIR)/%/obj/Vrpu_tb
	$(call mutant_runs,$<,$(@D)/src/tests/cases)

$(MUTANT_DIR)/%/result: $(MUTANT_DIR)/%/obj/Vrpu_tb
	$(call mutant_runs,$<,$(@D)/src/tests/cases)

# the unmutated bench on a case folder without files, which must fail
$(MUTANT_CASE_DIR)/no_cases/result: $(MUTANT_DIR)/unmutated/obj/Vrpu_tb
	@rm -rf $(@D) && mkdir -p $(@D)/empty
	$(call mutant_runs,$<,$(@D)/empty)

# verdicts
# The unmutated copy must pass every run, or a broken setup would pass for caught
# mutants. Every mutant must fail a run. The arguments are the unmutated copy's
# folder and the mutants' folders.
define mutant_report
status=0; \
IFS='|' read -r result detail < $(1)/result; \
if [ "$$result" = pass ]; then \
  echo "unmutated copy: $$detail"; \
else \
  echo "unmutated copy: FAIL, $$detail"; status=1; \
fi; \
caught=0; total=0; \
for folder in $(2); do \
  IFS='|' read -r result detail < $$folder/result; \
  total=$$((total + 1)); \
  case "$$result" in \
    fail) verdict=caught; caught=$$((caught + 1)) ;; \
    pass) verdict=SURVIVED; status=1 ;; \
    *) verdict=UNDECIDED; status=1 ;; \
  esac; \
  printf '%-30s %-9s %s\n' "$$(basename $$folder)" "$$verdict" "$$detail"; \
done; \
echo "mutants: $$caught of $$total caught"; \
test $$total -gt 0 && exit $$status
endef

MUTANT_RESULTS := $(addsuffix /result,$(addprefix $(MUTANT_DIR)/,$(MUTANTS)))
.SECONDARY: $(patsubst %/result,%/obj/Vrpu_tb,$(MUTANT_RESULTS)) $(MUTANT_CASE_DIR)/comment_only/obj/Vrpu_tb

slope-mutants: $(MUTANT_DIR)/unmutated/result $(MUTANT_RESULTS)
	@$(call mutant_report,$(MUTANT_DIR)/unmutated,$(addprefix $(MUTANT_DIR)/,$(MUTANTS)))

# The report must fail on a mutant that changes only a comment, which no run can
# catch, and on an unmutated copy whose runs find no case files.
MUTANT_CAUGHT_ONE := $(MUTANT_DIR)/$(firstword $(MUTANTS))

slope-mutants-case: $(MUTANT_DIR)/unmutated/result $(MUTANT_CAUGHT_ONE)/result \
  $(MUTANT_CASE_DIR)/comment_only/result $(MUTANT_CASE_DIR)/no_cases/result
	! ( $(call mutant_report,$(MUTANT_DIR)/unmutated,$(MUTANT_CASE_DIR)/comment_only) ) \
	  > $(MUTANT_CASE_DIR)/comment_only/report.log 2>&1
	grep -E '^comment_only +SURVIVED ' $(MUTANT_CASE_DIR)/comment_only/report.log
	! ( $(call mutant_report,$(MUTANT_CASE_DIR)/no_cases,$(MUTANT_CAUGHT_ONE)) ) \
	  > $(MUTANT_CASE_DIR)/no_cases/report.log 2>&1
	grep -E '^unmutated copy: FAIL, holes: ' $(MUTANT_CASE_DIR)/no_cases/report.log
	grep -E '^$(firstword $(MUTANTS)) +caught ' $(MUTANT_CASE_DIR)/no_cases/report.log
	@echo "slope mutants case: a surviving mutant and a failing unmutated copy each fail the report"

# limit_without_large: the quotient register's overflow flag never marks a 16-bit
# tile alone. The bound must fail for 18-bit samples, which it does not cover.
LARGE_DIR := build/large_flag

large-bound:
	@mkdir -p $(LARGE_DIR)
	PYTHONPATH=. python3 model/large_flag/large_bound.py > $(LARGE_DIR)/large_bound.log 2>&1 \
	  || { tail -5 $(LARGE_DIR)/large_bound.log; exit 1; }
	grep -E '^(smallest ratio|no tile)' $(LARGE_DIR)/large_bound.log
	! PYTHONPATH=. python3 model/large_flag/large_bound.py --quick --depth-bits 18 > $(LARGE_DIR)/large_bound_18.log 2>&1
	grep -x 'AssertionError: 3' $(LARGE_DIR)/large_bound_18.log

# the screen and the model search of tiles that set the flag, about two minutes
large-search:
	@mkdir -p $(LARGE_DIR)
	PYTHONPATH=. python3 model/large_flag/screen.py 3 > $(LARGE_DIR)/large_screen.log
	PYTHONPATH=. python3 model/large_flag/screen.py 4 >> $(LARGE_DIR)/large_screen.log
	cat $(LARGE_DIR)/large_screen.log
	PYTHONPATH=. python3 model/large_flag/large_search.py > $(LARGE_DIR)/large_search.log 2>&1 \
	  || { tail -5 $(LARGE_DIR)/large_search.log; exit 1; }
	grep -E '^ *(tiles|large, numerators|mutant differs):' $(LARGE_DIR)/large_search.log
	grep -qx '  mutant differs: 0' $(LARGE_DIR)/large_search.log

# mark_without_reset and saturation_without_execute: no capture of a valid stage can
# differ on the generated microcode, and the same search fails on moved words
MARK_DIR := build/slope_mark

mark-bound:
	@mkdir -p $(MARK_DIR)
	PYTHONPATH=. python3 -m model.slope_mark > $(MARK_DIR)/mark_bound.log 2>&1 \
	  || { cat $(MARK_DIR)/mark_bound.log; exit 1; }
	cat $(MARK_DIR)/mark_bound.log
	test $$(grep -c ': invisible, ' $(MARK_DIR)/mark_bound.log) -eq 6
	python3 -m unittest model.tests.test_slope_mark
