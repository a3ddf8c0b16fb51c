# Workload pixel rate at each speed grade's texel round trip

LATENCY_DIR := $(BUILD_DIR)/workload_latency
LATENCY_MIN_RATE := 940

# The round trip is a time, 60.2 ns, so it is 64 cycles of the 941 ps grade and 76 of
# the 800 ps one.
LATENCY_RUNS := 64:0.941 76:0.800

latency_check = python3 scripts/workload_latency.py --sim '$(call sim_top,rpu_latency_tb)' --rtl $(RTL_FILES) \
  --min-rate $(LATENCY_MIN_RATE)

.PHONY: workload-latency workload-latency-case

workload-latency:
	$(latency_check) $(addprefix --run ,$(LATENCY_RUNS)) --out $(LATENCY_DIR)

# At 128 cycles 20 bursts take 132 cycles to turn over, far over the 80 that a tile of
# 16 bursts allows, so the rate must fall far under the limit with every frame exact. A latency of 0 must fail, as
# the bench stops before any rate is printed. So must a wrapper whose setting
# never reaches the memory, and one that sets 5 cycles too many, on the round trip
# measured at the ports.
LATENCY_CASE_DIR := $(LATENCY_DIR)_case

workload-latency-case:
	@mkdir -p $(LATENCY_CASE_DIR)
	! $(latency_check) --run 128:0.800 --out $(LATENCY_CASE_DIR) > $(LATENCY_CASE_DIR)/slow.log 2>&1
	grep -E '^FAIL latency 128 at 0.800 ns: [0-9]+\.[0-9] pixels per 1,000 cycles, under $(LATENCY_MIN_RATE) ' $(LATENCY_CASE_DIR)/slow.log
	! $(latency_check) --run 0:0.800 --out $(LATENCY_CASE_DIR) > $(LATENCY_CASE_DIR)/none.log 2>&1
	grep -E '^FAIL latency 0 at 0.800 ns: BENCH FAIL: no \+latency=' $(LATENCY_CASE_DIR)/none.log
	sed '/u_mem.latency = latency;/d' tb/rpu_latency_tb.sv > $(LATENCY_CASE_DIR)/unset_tb.sv
	! cmp -s tb/rpu_latency_tb.sv $(LATENCY_CASE_DIR)/unset_tb.sv
	! $(latency_check) --wrapper $(LATENCY_CASE_DIR)/unset_tb.sv --run 76:0.800 --out $(LATENCY_CASE_DIR)/unset > $(LATENCY_CASE_DIR)/unset.log 2>&1
	grep -E '^FAIL latency 76 at 0.800 ns: ERROR .*: first beat 65 cycles after its address, latency 76$$' $(LATENCY_CASE_DIR)/unset.log
	sed 's/u_mem.latency = latency;/u_mem.latency = latency + 5;/' tb/rpu_latency_tb.sv > $(LATENCY_CASE_DIR)/late_tb.sv
	! cmp -s tb/rpu_latency_tb.sv $(LATENCY_CASE_DIR)/late_tb.sv
	! $(latency_check) --wrapper $(LATENCY_CASE_DIR)/late_tb.sv --run 76:0.800 --out $(LATENCY_CASE_DIR)/late > $(LATENCY_CASE_DIR)/late.log 2>&1
	grep -E '^FAIL latency 76 at 0.800 ns: ERROR .*: fastest texel round trip 82 cycles, latency 76$$' $(LATENCY_CASE_DIR)/late.log
	@echo "workload latency: a 128-cycle round trip, a latency of 0, an unset latency and a late one all fail"

TEST_STEPS += workload-latency workload-latency-case
