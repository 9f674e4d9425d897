# HAND-OFF SDC
# Each mode's SDC in the views is read in sta with only the views' netlist and parasitics and the
# kit's slow Liberty, as chip integration gets them. The targets read the views as they are and
# never build them.
VIEW_SDC_DIR := build/view_sdc$(GRADE_SUFFIX)
VIEW_FOLDERS ?= $(BUILD)/views $(ECO_DIR)/views $(REVC_DIR)/views
VIEW_SDC_FILES := $(notdir $(SDC_FUNC) $(SDC_SHIFT))
VIEW_SDC_CASES := tests/cases/view_sdc
VIEW_SDC_CHECK = env -u RAT_GRADE sta -no_splash -exit scripts/view_sdc.tcl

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

# HAND-OFF TIMING VIEWS
# Each timing view is timed as one instance in a top with the block's ports, and the views'
# netlist flat with the views' SPEF and the kit's Liberty of the same corner, both under
# timing_model.sdc with every port delay at 0. One session writes the flat times and a second
# times the view and compares. The targets read the views as they are and never build them.
VIEW_TIMING_DIR := build/view_timing$(GRADE_SUFFIX)
VIEW_CORNERS := slow fast
VIEW_TIMING_CASES := tests/cases/view_timing
VIEW_TIMING = env -u RAT_GRADE sta -no_splash -exit -threads 4 scripts/view_timing.tcl

.PHONY: views-timing views-timing-fail

# Every folder and corner runs at once, four threads each.
views-timing:
	@mkdir -p $(VIEW_TIMING_DIR)
	@for folder in $(VIEW_FOLDERS); do \
	    for corner in $(VIEW_CORNERS); do \
	        work=$(VIEW_TIMING_DIR)/$$(echo $$folder | tr / _)_$$corner; \
	        rm -rf $$work; mkdir -p $$work; \
	        [ -d $$folder ] || continue; \
	        ( VIEWS_DIR=$$folder VIEW_CORNER=$$corner VIEW_TIMING_WORK=$$work VIEW_TIMING_SIDE=flat \
	            $(VIEW_TIMING) > $$work/flat.log 2>&1 && \
	          VIEWS_DIR=$$folder VIEW_CORNER=$$corner VIEW_TIMING_WORK=$$work VIEW_TIMING_SIDE=view \
	            $(VIEW_TIMING) > $$work/view.log 2>&1; \
	          echo $$? > $$work/exit ) & \
	    done; \
	done; \
	wait
	@passed=0; failed=0; \
	for folder in $(VIEW_FOLDERS); do \
	    if [ ! -d $$folder ]; then \
	        echo "FAIL $$folder: no such views folder"; failed=$$((failed + 1)); continue; fi; \
	    for corner in $(VIEW_CORNERS); do \
	        work=$(VIEW_TIMING_DIR)/$$(echo $$folder | tr / _)_$$corner; \
	        code=$$(cat $$work/exit 2>/dev/null || echo none); \
	        log=$$work/view.log; [ -f $$log ] || log=$$work/flat.log; \
	        echo "$$folder $$corner:"; \
	        grep "^FAIL" $$log | head -5; \
	        faults=$$(grep -c "^FAIL" $$log); \
	        [ $$faults -gt 5 ] && echo "... $$((faults - 5)) more FAIL lines in $$log"; \
	        grep -E "^(tolerance|VIEW TIMING)" $$log; \
	        if [ "$$code" = 0 ] && grep -q "^VIEW TIMING PASS" $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	            grep -q "^VIEW TIMING FAIL" $$log || \
	                echo "FAIL $$folder $$corner: no verdict (exit $$code), see $$log"; \
	        fi; \
	    done; \
	done; \
	echo "views-timing: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The rise setup table of rcv_valid in a copy of the slow view is 50 ps lower, so the view promises
# rcv_valid 50 ps more than the flat netlist gives, and the check must name that port.
VIEW_TIMING_FAIL_FOLDER := $(BUILD)/views
VIEW_TIMING_FAIL_DIR := $(VIEW_TIMING_DIR)/fail

views-timing-fail:
	rm -rf $(VIEW_TIMING_FAIL_DIR)
	mkdir -p $(VIEW_TIMING_FAIL_DIR)
	python3 $(VIEW_TIMING_CASES)/shift_setup.py $(VIEW_TIMING_FAIL_FOLDER)/rat_slow.lib \
	    $(VIEW_TIMING_FAIL_DIR)/rat_slow.lib --pin rcv_valid --shift-ps -50
	@VIEWS_DIR=$(VIEW_TIMING_FAIL_FOLDER) VIEW_CORNER=slow VIEW_TIMING_WORK=$(VIEW_TIMING_FAIL_DIR) \
	    VIEW_TIMING_SIDE=flat $(VIEW_TIMING) > $(VIEW_TIMING_FAIL_DIR)/flat.log 2>&1 || \
	    { grep -E "^(FAIL|VIEW TIMING)" $(VIEW_TIMING_FAIL_DIR)/flat.log; exit 1; }
	@if VIEWS_DIR=$(VIEW_TIMING_FAIL_FOLDER) VIEW_CORNER=slow VIEW_TIMING_WORK=$(VIEW_TIMING_FAIL_DIR) \
	    VIEW_TIMING_SIDE=view VIEW_LIB=$(VIEW_TIMING_FAIL_DIR)/rat_slow.lib \
	    $(VIEW_TIMING) > $(VIEW_TIMING_FAIL_DIR)/view.log 2>&1; then \
	    echo "the view timing check passed $(VIEW_TIMING_FAIL_DIR)/rat_slow.lib"; exit 1; fi
	@grep -E "^(FAIL rcv_valid:|VIEW TIMING)" $(VIEW_TIMING_FAIL_DIR)/view.log
	@grep -qE "^FAIL rcv_valid: setup rise: .* \+(49|50)\.[0-9]+ ps optimistic" \
	    $(VIEW_TIMING_FAIL_DIR)/view.log
	@echo "the view timing check failed on the shifted setup table of rcv_valid, as it must"

# LIFTED CHECK TABLES
# scripts/view_lift.py must stop, and leave the view as it was, on a lift that names a port the
# view does not hold, on one against a clock pin that the port has no check with, and on an
# unparsed line. Each case is a lift list in tests/cases/view_lift, run on a copy of revision A's
# slow view.
VIEW_LIFT_CASES := tests/cases/view_lift
VIEW_LIFT_FAIL_DIR := $(VIEW_TIMING_DIR)/lift_fail

.PHONY: views-lift-fail

views-lift-fail:
	rm -rf $(VIEW_LIFT_FAIL_DIR)
	mkdir -p $(VIEW_LIFT_FAIL_DIR)
	@for case in no_port wrong_clock unparsed; do \
	    cp $(BUILD)/views/rat_slow.lib $(VIEW_LIFT_FAIL_DIR)/$$case.lib; \
	    if python3 scripts/view_lift.py $(VIEW_LIFT_FAIL_DIR)/$$case.lib $(VIEW_LIFT_CASES)/$$case.txt \
	        > $(VIEW_LIFT_FAIL_DIR)/$$case.log 2>&1; then \
	        echo "the view lift passed $(VIEW_LIFT_CASES)/$$case.txt"; exit 1; fi; \
	    cmp -s $(BUILD)/views/rat_slow.lib $(VIEW_LIFT_FAIL_DIR)/$$case.lib || \
	        { echo "the view lift changed the view on $(VIEW_LIFT_CASES)/$$case.txt"; exit 1; }; \
	    echo "$$case: $$(tail -1 $(VIEW_LIFT_FAIL_DIR)/$$case.log)"; \
	done
	@echo "the view lift stopped on each bad list, as it must"
