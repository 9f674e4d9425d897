DESIGN := rat
BUILD := build/$(DESIGN)
THREADS := 8

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(strip $(call corner_libs,SS))
MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Flops with a Q pin, an asynchronous control or a falling edge have no scan twin. Scan flops
# and latches come in by hand only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

# DESIGN
RTL_FILES ?= rtl/rat_pkg.sv $(filter-out rtl/rat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/rat_func.sdc

export BUILD THREADS PLATFORM_DIR SLOW_LIBS MACRO_LIB TECH_LEF CELL_LEFS MACRO_LEF
export DONT_USE RTL_FILES SDC_FUNC
export TMPDIR := /tmp

STAGE := python3 scripts/stage.py
KIT_ENV := --env SLOW_LIBS MACRO_LIB TECH_LEF CELL_LEFS MACRO_LEF DONT_USE THREADS
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(SDC_FUNC)

.PHONY: all synth floorplan place eqcheck early check check-fail picture ci-flow ci clean

all: place

$(BUILD):
	mkdir -p $@

# SYNTHESIS
synth: | $(BUILD)
	@$(STAGE) synth --stamp $(BUILD)/synth.stamp \
	    --inputs $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(KIT_ENV) RTL_FILES \
	    --outputs $(BUILD)/synth.v \
	    -- 'SYNTH_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) $(SYNTH_RUN) > $(BUILD)/synth.log 2>&1'
	@python3 scripts/netlist_stats.py $(BUILD)/synth.v --lef $(CELL_LEFS) $(MACRO_LEF)

# LAYOUT
# layout_stage NAME, input database, extra inputs
define layout_stage
	@$(STAGE) $(1) --stamp $(BUILD)/$(1).stamp \
	    --inputs $(2) flow/$(1).tcl $(FLOW_COMMON) $(3) $(KIT_ENV) \
	    --outputs $(BUILD)/$(1).odb $(BUILD)/$(1).def \
	    -- 'STAGE_INPUT=$(2) $(PNR_RUN) -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null'
	@$(PNR_SUMMARY) $(BUILD)/$(1).log
endef

floorplan: synth
	$(call layout_stage,floorplan,$(BUILD)/synth.v,flow/pins.tcl flow/macros.tcl)
	$(call layout_stage,grid,$(BUILD)/floorplan.odb)
	$(call layout_stage,scan_swap,$(BUILD)/grid.odb)

place: floorplan
	$(call layout_stage,place,$(BUILD)/scan_swap.odb,flow/scan_stitch.tcl)

clean:
	rm -rf $(BUILD)

# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL with scan_en held at 0.
eqcheck: place
	@$(STAGE) eqcheck --stamp $(BUILD)/eqcheck.stamp \
	    --inputs $(BUILD)/place.v $(RTL_FILES) tools/eqcheck.sh $(KIT_ENV) \
	    --outputs $(BUILD)/eqcheck/report.json \
	    -- '$(EQCHECK_RUN) $(BUILD)/place.v $(BUILD)/stages $(BUILD)/eqcheck > $(BUILD)/eqcheck.log 2>&1'
	@tail -3 $(BUILD)/eqcheck.log

# SIGN-OFF, EARLY
SIGNOFF_CONFIG ?= signoff/rat.toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# FLOORPLAN AND SCAN TARGETS
LAYOUT_CHECK = python3 scripts/check_layout.py --floorplan $(BUILD)/floorplan.def --chains $(BUILD)/scan_chains.txt \
    --lef $(CELL_LEFS) $(MACRO_LEF)

check: place
	$(LAYOUT_CHECK) --placed $(BUILD)/place.def

# A placed design with one SRAM of lookup port 2 turned away from its channel must fail the check.
check-fail: place
	sed -f tests/cases/flipped_sram.sed $(BUILD)/place.def > $(BUILD)/flipped_sram.def
	@if $(LAYOUT_CHECK) --placed $(BUILD)/flipped_sram.def > $(BUILD)/flipped_sram.log; then \
	    echo "the layout check passed a flipped SRAM"; exit 1; fi
	@grep "FAIL lookup port 2 orientation" $(BUILD)/flipped_sram.log
	@echo "the layout check failed on the flipped SRAM, as it must"

# PICTURE
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/place.png \
	    openroad -exit -no_splash -threads $(THREADS) scripts/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "wrote $(BUILD)/place.png"

# CI
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-fail

# The test command: sign-off's function checks, the flow to placement and the project's checks.
ci:
	bash scripts/ci.sh

include mk/checks.mk
