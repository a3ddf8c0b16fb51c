# Bench runs outside the sign-off command, from the repository root: make -C tb TARGET

ROOT := $(abspath ..)
include $(ROOT)/tools/tools.mk
BUILD := $(ROOT)/build/tb
BENCH_FILES := rpu_tb_ahb_master.sv rpu_tb_axi_mem.sv rpu_tb_depth_driver.sv \
	rpu_tb_pixel_checker.sv rpu_tb_pose_driver.sv rpu_tb.sv
MODELS := models/fakeram_256x64.v models/kit_cells.sv
PERIOD_NS := 0.941

# Release 1.0 is commit a6a9f1a. Its RTL has no slope limit, so every tile
# that the limit marks must mismatch and the run must fail.
RELEASE_1_0 ?= a6a9f1a
OLD := $(BUILD)/release_1_0

.PHONY: plane-limits-1.0

plane-limits-1.0:
	rm -rf $(OLD)/rtl $(OLD)/obj
	mkdir -p $(OLD)
	git -C $(ROOT) archive $(RELEASE_1_0) rtl design.json | tar -x -C $(OLD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs 4 --top-module rpu_tb -Mdir $(OLD)/obj \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(OLD)/design.json'))['files']))" \
	     | sed 's|[^ ]*|$(OLD)/&|g') \
	  $(MODELS) $(BENCH_FILES) > $(OLD)/build.log 2>&1 || { tail -20 $(OLD)/build.log; exit 1; }
	cd $(ROOT) && $(OLD)/obj/Vrpu_tb +test=plane_limits +period_ns=$(PERIOD_NS) \
	  +mismatch_lines=100000 > $(OLD)/run.log 2>&1; \
	  grep -E '^(frame|core reset|BENCH)' $(OLD)/run.log
	sed -nE 's/^MISMATCH .* frame ([0-9]+) pixel [0-9]+ \(tile ([0-9]+),.*/\1 \2/p' $(OLD)/run.log \
	  | sort -n -u -k1,1 -k2,2 | awk '{ tiles[$$1] = tiles[$$1] " " $$2 } \
	    END { for (k in tiles) print "frame " k ", tiles with mismatches:" tiles[k] }'
	grep -q '^BENCH FAIL' $(OLD)/run.log && ! grep -q '^BENCH PASS' $(OLD)/run.log \
	  && grep -q '^MISMATCH' $(OLD)/run.log
	@echo "plane_limits fails on the RTL of $(RELEASE_1_0), as it must"

# Pose port unit bench on the RTL, and on two wrong ready ports. Each must fail
# with its own message: one loads its ready register only with the solve clock,
# so ready stays low after a reset until the engine's clock comes, the other
# drives pose_ready without the gate's enable and takes words while the solve
# clock is stopped.
POSE_DIR := $(BUILD)/pose_port

.PHONY: pose-port pose-port-cases

# A unit bench on the RTL (folder, top module, file list), and the same bench on
# a wrong copy of one RTL file, which must fail with the message given (folder, top
# module, file list, RTL file, case folder, case, message).
define unit_bench
	mkdir -p $(1)
	cd $(ROOT) && $(call sim_top,$(2)) $(3) > $(1)/rtl.log 2>&1 || { tail -20 $(1)/rtl.log; exit 1; }
	grep '^PASS' $(1)/rtl.log
endef

define unit_case
	mkdir -p $(1)
	patch -s -o $(1)/$(6).sv $(ROOT)/$(4) $(ROOT)/$(5)/$(6).patch
	sed 's|^$(4)$$|$(1)/$(6).sv|' $(ROOT)/$(3) > $(1)/$(6).f
	cd $(ROOT) && ! $(call sim_top,$(2)) $(1)/$(6).f > $(1)/$(6).log 2>&1
	grep -E '$(7)' $(1)/$(6).log
endef

pose-port:
	$(call unit_bench,$(POSE_DIR),rpu_pose_port_tb,tb/unit/solve/pose.f)

pose_case = $(call unit_case,$(POSE_DIR),rpu_pose_port_tb,tb/unit/solve/pose.f,rtl/rpu_pose_port.sv,tests/cases/pose_port,$(1),$(2))

pose-port-cases:
	$(call pose_case,ready_on_solve_clock,^the first word after reset waited [02-9][0-9]* cycles)
	$(call pose_case,ready_ungated,^[1-9][0-9]* words taken with the solve clock stopped)
	@echo "a ready that loads only with the solve clock and one that ignores the gate both fail the pose port bench, as they must"

# Moment accumulator unit bench behind a root gate as at the top, on the RTL and
# on seven wrong accumulators, each of which must fail with its own message: a
# ready that ignores the gate, ready and the frame tracker on the unit clock, no
# wake, a wake while the port is open, no gate hold through a frame, ENABLE seen
# four cycles late, and a last beat that does not wait for a full FIFO.
ACC_DIR := $(BUILD)/moment_acc

.PHONY: moment-acc moment-acc-cases

moment-acc:
	$(call unit_bench,$(ACC_DIR),rpu_moment_acc_tb,tb/unit/top/acc.f)

acc_case = $(call unit_case,$(ACC_DIR),rpu_moment_acc_tb,tb/unit/top/acc.f,rtl/rpu_moment_acc.sv,tests/cases/moment_acc,$(1),$(2))

moment-acc-cases:
	$(call acc_case,ready_ungated,^FAIL [1-9][0-9]* beats accepted at edges where the gate was closed)
	$(call acc_case,ready_on_unit_clock,^FAIL depth_tready high at [1-9][0-9]* of [0-9]+ edges that woke the unit after ENABLE was cleared)
	$(call acc_case,no_wake,^FAIL [1-9][0-9]* beats offered to the idle unit did not open its gate one cycle later)
	$(call acc_case,wake_on_ready,^FAIL the gate was open at [1-9][0-9]* of [0-9]+ edges with the streams quiet)
	$(call acc_case,no_frame_hold,^FAIL the gate was closed at [1-9][0-9]* of [0-9]+ edges inside a frame)
	$(call acc_case,enable_late,^FAIL [1-9][0-9]* of [0-9]+ first beats waiting for ENABLE were not taken within 4 cycles)
	$(call acc_case,fifo_overrun,^FAIL record [0-9]+: got)
	@echo "all seven wrong accumulators fail the moment accumulator bench, each with its own message, as they must"

# Texel cache unit bench of the prefetch pins, with the texel memory stalled and
# released around a tile's unpin, on the RTL and on three wrong caches: the cache
# before the stale pin mend, which must fail the full queue and pinned entry trials,
# a drop that still sets its pin, which must fail the same-cycle trial, and
# prefetches that set no pin, which must fail the trial of a pin that still holds.
PINS_DIR := $(BUILD)/texel_cache_pins

.PHONY: texel-cache-pins texel-cache-pins-cases

texel-cache-pins:
	$(call unit_bench,$(PINS_DIR),rpu_texel_cache_pins_tb,tb/unit/cache/pins.f)

pins_case = $(call unit_case,$(PINS_DIR),rpu_texel_cache_pins_tb,tb/unit/cache/pins.f,rtl/rpu_texel_cache.sv,tests/cases/texel_cache,$(1),$(2))
PINS_STUCK := the first request of the later tile was not done within [0-9]+ cycles

texel-cache-pins-cases:
	$(call pins_case,stale_pin,^FAIL queue_stalled: $(PINS_STUCK))
	grep -E '^FAIL pinned_entry: $(PINS_STUCK)' $(PINS_DIR)/stale_pin.log
	$(call pins_case,pin_on_drop,^FAIL queue_same: $(PINS_STUCK))
	$(call pins_case,no_pins,^FAIL pin_protects: the request for another block of the pinned entry was not held)
	@echo "the three wrong texel caches fail the prefetch pins bench, each in its own trial, as they must"

# Six rules at the block's ports, one run each of tb/ports/rpu_ports_tb.sv on the
# whole block. A run named TEST_800 runs TEST at 800 ps, and TEST_three_pipes runs it
# on a solve engine with three pipes at 800 ps. PORTS_RTL takes another list of RTL
# files (paths from the repository root), so that a wrong copy can be run as a case
# that must fail. PORTS_DIR keeps its logs apart, and PORTS_RUNS picks runs.
PORTS_DIR ?= $(BUILD)/ports
PORTS_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
PORTS_RUNS ?= late_enable snapshot_write pose_timeout busy_four_frames reset_entry \
	reset_same_edge reset_same_edge_800 reset_same_edge_three_pipes
PORTS_BENCH := tb/models/fakeram_256x64.v tb/models/kit_cells.sv tb/rpu_tb_ahb_master.sv \
	tb/rpu_tb_axi_mem.sv tb/rpu_tb_depth_driver.sv tb/rpu_tb_pixel_checker.sv \
	tb/rpu_tb_pose_driver.sv tb/ports/rpu_ports_tb.sv
PORTS_RUN_SECONDS ?= 600

.PHONY: ports-bench

ports-bench:
	@test -n "$(PORTS_RTL)" || { echo "ports bench: no RTL files"; exit 1; }
	@mkdir -p $(PORTS_DIR)
	@printf '%s\n' $(PORTS_RTL) $(PORTS_BENCH) > $(PORTS_DIR)/files.f
	@failed=0; for run in $(PORTS_RUNS); do \
	  start=$$(date +%s); \
	  test=$$run; top=rpu_ports_tb; options=; \
	  case $$run in \
	    *_800) test=$${run%_800}; options=+period_ns=0.8;; \
	    *_three_pipes) test=$${run%_three_pipes}; top=rpu_ports_tb_three_pipes; options=+period_ns=0.8;; \
	  esac; \
	  ( cd $(ROOT) && timeout $(PORTS_RUN_SECONDS) $(call sim_bench,$$top) $(PORTS_DIR)/files.f +test=$$test $$options ) \
	    < /dev/null > $(PORTS_DIR)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(PORTS_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "ports $$run: PASS in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ports $$run: FAIL in $$seconds s (exit $$status, log $(PORTS_DIR)/$$run.log)"; \
	    grep -E '^BENCH FAIL' $(PORTS_DIR)/$$run.log || tail -5 $(PORTS_DIR)/$$run.log; \
	  fi; \
	done; \
	test $$failed -eq 0

# Each rule's runs on a copy of the RTL with its cause put back, or with the rule
# broken another way, each of which must fail with the case's own message (case,
# message, and the runs where they are not the one run of the case's name)
PORTS_CASE_DIR := $(BUILD)/ports_cases
PORTS_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")

.PHONY: ports-bench-cases

define ports_case
	@echo "ports case $(1): tests/cases/ports/$(1).patch"
	@rm -rf $(PORTS_CASE_DIR)/$(1) && mkdir -p $(PORTS_CASE_DIR)/$(1)
	@cp -r $(ROOT)/rtl $(PORTS_CASE_DIR)/$(1)/
	@patch -d $(PORTS_CASE_DIR)/$(1) -p1 -s --no-backup-if-mismatch < $(ROOT)/tests/cases/ports/$(1).patch
	@! $(MAKE) --no-print-directory ports-bench PORTS_RUNS="$(or $(3),$(1))" PORTS_DIR=$(PORTS_CASE_DIR)/$(1)/logs \
	  PORTS_RTL="$(addprefix $(PORTS_CASE_DIR)/$(1)/,$(PORTS_DESIGN_FILES))" > $(PORTS_CASE_DIR)/$(1)/run.log 2>&1
	@grep -E '$(2)' $(PORTS_CASE_DIR)/$(1)/run.log
	@test $$(grep -c -E '$(2)' $(PORTS_CASE_DIR)/$(1)/run.log) -eq $(words $(or $(3),$(1))) \
	  || { echo "ports case $(1): not every run failed with the case's message"; exit 1; }
endef

ports-bench-cases:
	$(call ports_case,late_enable,^BENCH FAIL.* 0 of [0-9]+ pixels of frame 0 left within)
	$(call ports_case,snapshot_write,^BENCH FAIL.*frame B read [1-9][0-9]* texel block rows from the SRC_BASE)
	$(call ports_case,pose_timeout,^BENCH FAIL.*row 1 used its own late packet.*POSE_ERR reads 1)
	$(call ports_case,busy_four_frames,^BENCH FAIL.*STATUS.BUSY read 0 on [1-9][0-9]* of)
	$(call ports_case,reset_entry,^BENCH FAIL.*tex_rready 1 between the second and third edges)
	$(call ports_case,reset_same_edge,^BENCH FAIL: ENABLE 1 at the reset.*: frame 0 incomplete. 0 of [0-9]+ pixels out.*POSE_ERR 0. first beat.*taken at the same edge,reset_same_edge reset_same_edge_800 reset_same_edge_three_pipes)
	$(call ports_case,reset_same_edge_early,^BENCH FAIL: decoy one edge before the first beat.*: frame 0 not exact .[1-9][0-9]* mismatching pixels.*POSE_ERR 1. decoy.s first word taken one edge before the first beat,reset_same_edge reset_same_edge_800 reset_same_edge_three_pipes)
	@echo "each rule's runs fail on every wrong copy of the RTL, each with its case's message, as they must"
