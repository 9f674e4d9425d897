# PROJECT CHECKS
CHECKS_DIR := build/checks$(GRADE_SUFFIX)
SIM_4STATE ?= $(SIM_4STATE_RUN)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODEL := models/fakeregfile_64x64.v

.PHONY: scan-shift scan-shift-fail reset-xcheck reset-xcheck-fail vt-share vt-share-fail

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/place.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --lef $(CELL_LEFS) $(MACRO_LEF) --cell-models $(CELL_MODELS) \
    --macro-models $(MACRO_MODEL) --simulator '$(SIM_4STATE)' $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

scan-shift:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift/netlist $(SCAN_NETLIST)

# The flop in the middle of chain 3 is cut off its predecessor, so the trace and the simulation
# must both fail on chain 3.
scan-shift-fail:
	mkdir -p $(CHECKS_DIR)/scan_shift
	python3 tests/cases/scan_shift/break_link.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift/broken_link.v
	@if $(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift/broken_link $(CHECKS_DIR)/scan_shift/broken_link.v \
	    > $(CHECKS_DIR)/scan_shift/broken_link.log; then \
	    echo "the scan shift check passed a broken chain"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/scan_shift/broken_link.log
	@grep -q "chain 3 breaks.*chain 3 fails in simulation" $(CHECKS_DIR)/scan_shift/broken_link.log
	@echo "the scan shift check failed on the broken chain, as it must"

# RESET X CHECK
XCHECK_NETLIST ?= $(BUILD)/place.v
RESET_XCHECK = python3 scripts/reset_xcheck.py --rtl $(RTL_FILES) --cell-models $(CELL_MODELS) \
    --macro-models $(MACRO_MODEL) --simulator '$(SIM_4STATE)'

reset-xcheck:
	$(RESET_XCHECK) --work $(CHECKS_DIR)/reset_xcheck/design $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST))

# The RTL copy leaves the output queue's valid bits without reset, so dsp_valid must come out
# unknown after the first reset.
reset-xcheck-fail:
	mkdir -p $(CHECKS_DIR)/reset_xcheck
	@if $(RESET_XCHECK) --work $(CHECKS_DIR)/reset_xcheck/no_reset \
	    --patch tests/cases/reset_xcheck/output_valid_no_reset.patch > $(CHECKS_DIR)/reset_xcheck/no_reset.log; then \
	    echo "the reset X check passed a register without reset"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/reset_xcheck/no_reset.log
	@grep -q "patched RTL: reset both from X.*dsp_valid unknown" $(CHECKS_DIR)/reset_xcheck/no_reset.log
	@echo "the reset X check failed on the missing reset, as it must"

# SLVT SHARE
VT_DESIGN ?= $(BUILD)/place.def

vt-share:
	python3 scripts/vt_share.py $(VT_DESIGN)

vt-share-fail:
	mkdir -p $(CHECKS_DIR)/vt_share
	@if python3 scripts/vt_share.py tests/cases/vt_share/slvt_over_limit.v > $(CHECKS_DIR)/vt_share/over_limit.log; then \
	    echo "the SLVT check passed a netlist over the limit"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/vt_share/over_limit.log
	@grep -q "vt share FAIL: SLVT 33.3 %" $(CHECKS_DIR)/vt_share/over_limit.log
	@echo "the SLVT check failed on the netlist over the limit, as it must"
