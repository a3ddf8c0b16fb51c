# Scan shift and reset from unknown state, on the final netlist

FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_CHAIN_LIST ?= $(BUILD_DIR)/scan_chains.txt
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MODELS := $(addprefix $(KIT_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) tb/models/fakeram_256x64.v
SCAN_SHIFT_DIR := $(BUILD_DIR)/scan_shift

.PHONY: scan-shift scan-shift-cases

scan-shift:
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	  --cells $(NETLIST_MODELS) --bench tb/scan/rpu_scan_tb.sv --out $(SCAN_SHIFT_DIR) \
	  --sim '$(call sim_top,rpu_scan_tb)'

# Each broken copy must fail with its own message: the swap where the chains are
# traced, the tied enable only in simulation.
define scan_shift_case
	python3 tests/cases/scan_shift/break_chain.py $(1) $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SHIFT_DIR)_$(1)/broken.v
	! python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_DIR)_$(1)/broken.v --chains $(SCAN_CHAIN_LIST) \
	  --cells $(NETLIST_MODELS) --bench tb/scan/rpu_scan_tb.sv --out $(SCAN_SHIFT_DIR)_$(1) \
	  --sim '$(call sim_top,rpu_scan_tb)' > $(SCAN_SHIFT_DIR)_$(1)/check.log 2>&1
	grep -E '$(2)' $(SCAN_SHIFT_DIR)_$(1)/check.log
endef

scan-shift-cases:
	$(call scan_shift_case,swap,^scan shift: FAIL: chain 3: )
	$(call scan_shift_case,enable,^scan chain 6: .*FAIL$$)
	@echo "scan shift cases: both broken chains fail"

XPROP_DIR := $(BUILD_DIR)/xprop

.PHONY: xprop xprop-rtl xprop-netlist xprop-cases

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	python3 scripts/xprop.py --rtl $(RTL_FILES) --cells $(NETLIST_MODELS) --bench tb/xprop/rpu_xprop_tb.sv \
	  --out $(XPROP_DIR)/rtl --sim '$(call sim_top,rpu_xprop_tb)'

xprop-netlist:
	python3 scripts/xprop.py --netlist $(FINAL_NETLIST) --cells $(NETLIST_MODELS) --bench tb/xprop/rpu_xprop_tb.sv \
	  --out $(XPROP_DIR)/netlist --sim '$(call sim_top,rpu_xprop_tb)'

# pix_tvalid without its reset must stay unknown: in the RTL with the reset line
# patched out, and in the netlist with the reset pin of its data gate tied inactive.
# The file is taken from RTL_FILES.
PIXEL_PORT_RTL = $(filter %/rpu_pixel_port.sv,$(RTL_FILES))
NO_RESET_RTL := $(XPROP_DIR)/no_reset/rpu_pixel_port.sv

xprop-cases:
	@mkdir -p $(dir $(NO_RESET_RTL))
	test -f "$(PIXEL_PORT_RTL)"
	patch -s -o - $(PIXEL_PORT_RTL) tests/cases/xprop/pix_tvalid_no_reset.patch > $(NO_RESET_RTL)
	! python3 scripts/xprop.py --rtl $(patsubst $(PIXEL_PORT_RTL),$(NO_RESET_RTL),$(RTL_FILES)) \
	  --cells $(NETLIST_MODELS) --bench tb/xprop/rpu_xprop_tb.sv --out $(XPROP_DIR)/no_reset \
	  --sim '$(call sim_top,rpu_xprop_tb)' > $(XPROP_DIR)/no_reset/check.log 2>&1
	grep -m4 -E '^xprop rtl: (pix_tvalid is|FAIL)' $(XPROP_DIR)/no_reset/check.log
	python3 tests/cases/xprop/cut_reset.py $(FINAL_NETLIST) $(XPROP_DIR)/cut_reset/cut.v
	! python3 scripts/xprop.py --netlist $(XPROP_DIR)/cut_reset/cut.v --cells $(NETLIST_MODELS) \
	  --bench tb/xprop/rpu_xprop_tb.sv --out $(XPROP_DIR)/cut_reset \
	  --sim '$(call sim_top,rpu_xprop_tb)' > $(XPROP_DIR)/cut_reset/check.log 2>&1
	grep -m4 -E '^xprop netlist: (pix_tvalid is|FAIL)' $(XPROP_DIR)/cut_reset/check.log
	@echo "xprop cases: pix_tvalid without reset fails in the RTL and the netlist"
