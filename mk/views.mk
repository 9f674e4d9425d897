# HAND-OFF SDC
# Each mode's SDC in the views is read in sta with only the views' netlist and parasitics and the
# kit's slow Liberty, as chip integration gets them. The targets read the views as they are and
# never build them.
VIEW_SDC_DIR := build/view_sdc$(GRADE_SUFFIX)
VIEW_FOLDERS ?= $(BUILD)/views $(ECO_DIR)/views
VIEW_SDC_FILES := $(notdir $(SDC_FUNC) $(SDC_SHIFT))
VIEW_SDC_CASES := tests/cases/view_sdc
VIEW_SDC_CHECK = sta -no_splash -exit scripts/view_sdc.tcl

.PHONY: views-sdc-check views-sdc-check-fail

views-sdc-check:
	@mkdir -p $(VIEW_SDC_DIR)
	@passed=0; failed=0; \
	for folder in $(VIEW_FOLDERS); do \
	    if [ ! -d $$folder ]; then \
	        echo "FAIL $$folder: no such views folder"; failed=$$((failed + 1)); continue; fi; \
	    for sdc in $(VIEW_SDC_FILES); do \
	        log=$(VIEW_SDC_DIR)/$$(echo $$folder | tr / _)_$${sdc%.sdc}.log; \
	        VIEWS_DIR=$$folder VIEW_SDC=$$folder/$$sdc $(VIEW_SDC_CHECK) > $$log 2>&1; \
	        code=$$?; \
	        echo "$$folder/$$sdc:"; \
	        grep -E "^(FAIL|VIEW SDC)" $$log; \
	        if [ $$code -eq 0 ] && grep -q "^VIEW SDC PASS" $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	            grep -q "^VIEW SDC FAIL" $$log || echo "FAIL $$folder/$$sdc: no verdict (exit $$code), see $$log"; \
	        fi; \
	    done; \
	done; \
	echo "views-sdc-check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# view_sdc_case NAME, fault the check must report: a copy of revision A's functional SDC
define view_sdc_case
	sed -f $(VIEW_SDC_CASES)/$(1).sed $(BUILD)/views/$(notdir $(SDC_FUNC)) > $(VIEW_SDC_DIR)/fail/$(1).sdc
	@if cmp -s $(BUILD)/views/$(notdir $(SDC_FUNC)) $(VIEW_SDC_DIR)/fail/$(1).sdc; then \
	    echo "$(VIEW_SDC_CASES)/$(1).sed changed nothing"; exit 1; fi
	@if VIEWS_DIR=$(BUILD)/views VIEW_SDC=$(VIEW_SDC_DIR)/fail/$(1).sdc $(VIEW_SDC_CHECK) \
	    > $(VIEW_SDC_DIR)/fail/$(1).log 2>&1; then \
	    echo "the view SDC check passed $(VIEW_SDC_DIR)/fail/$(1).sdc"; exit 1; fi
	@grep -E "^(FAIL|VIEW SDC)" $(VIEW_SDC_DIR)/fail/$(1).log
	@grep -q "$(2)" $(VIEW_SDC_DIR)/fail/$(1).log
endef

# The port dsp_ready is renamed in one copy, and the other sources the sign-off helper, which
# exists on this machine, so only the check of the SDC's form can catch it.
views-sdc-check-fail:
	mkdir -p $(VIEW_SDC_DIR)/fail
	$(call view_sdc_case,renamed_port,^FAIL .*unmatched: get_ports {dsp_rdy}$$)
	$(call view_sdc_case,sources_helper,^FAIL .*sources a file: source /opt/signoff/sdc.tcl$$)
	@echo "the view SDC check failed on the renamed port and on the source line, as it must"
