# Exhaustive checks of the warp lane's register widths, about two minutes
#
# warp-bound runs the reciprocal's narrowed arithmetic for every W of 2^30 +- 2^28
# against the specification's formula, with the model's seed table, and holds the
# projection's widths to the bound of X' and y1. It must fail with dd - 2^23 one bit
# narrower and with xs one bit narrower. warp-recip-sweep simulates rpu_warp_recip
# itself over every W, behind the seed table and the mapper's index and registers, and
# must fail on a copy whose tie rounding has lost its sticky bit.
WARP_BOUND_DIR := build/warp_bound
WARP_SWEEP_RTL := rtl/rpu_warp_seed.sv rtl/rpu_warp_recip.sv scripts/warp_recip_sweep.sv
WARP_SWEEP_BUILD = verilator --cc --exe --build -O3 -j 3 --top-module warp_recip_sweep \
  $(1) scripts/warp_recip_sweep.cpp -Mdir $(2) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

.PHONY: warp-bound warp-recip-sweep

$(WARP_BOUND_DIR)/seed.txt: model/fixed.py
	@mkdir -p $(WARP_BOUND_DIR)
	PYTHONPATH=. python3 -c 'from model.fixed import WARP_SEED; print(*WARP_SEED)' > $@

warp-bound: $(WARP_BOUND_DIR)/seed.txt
	cc -O2 -Wall -Werror -o $(WARP_BOUND_DIR)/warp_bound scripts/warp_bound.c
	$(WARP_BOUND_DIR)/warp_bound < $< > $(WARP_BOUND_DIR)/warp_bound.log 2>&1 \
	  || { tail -12 $(WARP_BOUND_DIR)/warp_bound.log; exit 1; }
	cat $(WARP_BOUND_DIR)/warp_bound.log
	! $(WARP_BOUND_DIR)/warp_bound d=15 < $< > $(WARP_BOUND_DIR)/warp_bound_d15.log 2>&1
	grep -q '^FAIL y1 of ' $(WARP_BOUND_DIR)/warp_bound_d15.log
	grep -x 'FAIL dd - 2^23 does not fit 15 bits' $(WARP_BOUND_DIR)/warp_bound_d15.log
	! $(WARP_BOUND_DIR)/warp_bound coordinate=19 < $< > $(WARP_BOUND_DIR)/warp_bound_xs19.log 2>&1
	grep -x 'FAIL xs does not fit 19 bits' $(WARP_BOUND_DIR)/warp_bound_xs19.log
	@echo "warp bound: the check fails with dd - 2^23 in 15 bits and xs in 19"

warp-recip-sweep: $(WARP_BOUND_DIR)/seed.txt
	rm -rf $(WARP_BOUND_DIR)/sweep $(WARP_BOUND_DIR)/sweep_no_sticky
	$(call WARP_SWEEP_BUILD,$(WARP_SWEEP_RTL),$(WARP_BOUND_DIR)/sweep)
	$(WARP_BOUND_DIR)/sweep/Vwarp_recip_sweep < $< | tee $(WARP_BOUND_DIR)/sweep.txt
	grep -q 'PASS$$' $(WARP_BOUND_DIR)/sweep.txt
	sed 's/assign yd_tie_up = yd_sticky_3 | /assign yd_tie_up = /' rtl/rpu_warp_recip.sv \
	  > $(WARP_BOUND_DIR)/no_sticky_recip.sv
	! cmp -s rtl/rpu_warp_recip.sv $(WARP_BOUND_DIR)/no_sticky_recip.sv
	$(call WARP_SWEEP_BUILD,rtl/rpu_warp_seed.sv $(WARP_BOUND_DIR)/no_sticky_recip.sv scripts/warp_recip_sweep.sv,$(WARP_BOUND_DIR)/sweep_no_sticky)
	! $(WARP_BOUND_DIR)/sweep_no_sticky/Vwarp_recip_sweep < $< > $(WARP_BOUND_DIR)/sweep_no_sticky.txt
	grep '^FAIL W ' $(WARP_BOUND_DIR)/sweep_no_sticky.txt
	@echo "warp reciprocal sweep: the copy without the sticky bit fails"
