# GDS HEADER TIMES
# The merge writes every BGNLIB and BGNSTR time as zero, so the same DEF always gives the same
# GDS and the checksums of the views can be reproduced. The targets read the GDS and DEF of the
# build as they are and never build them.
GDS_CHECK_DIR := build/gds_check$(GRADE_SUFFIX)
GDS_TIMES = python3 scripts/gds_times.py
GDS_TIMES_CASES := tests/cases/gds_times

.PHONY: gds-times gds-times-fail gds-repeat

gds-times:
	$(GDS_TIMES) $(BUILD)/final.gds $(ECO_DIR)/final.gds $(REVC_DIR)/final.gds

# A GDS written with KLayout's default options carries the clock's time and must fail. A copy
# at the fixed time passes, and the same copy cut short must fail.
gds-times-fail:
	mkdir -p $(GDS_CHECK_DIR)/fail
	python3 $(GDS_TIMES_CASES)/clock_time.py $(GDS_CHECK_DIR)/fail/clock_time.gds
	python3 $(GDS_TIMES_CASES)/clock_time.py --fixed-time $(GDS_CHECK_DIR)/fail/fixed_time.gds
	$(GDS_TIMES) $(GDS_CHECK_DIR)/fail/fixed_time.gds
	head -c 100 $(GDS_CHECK_DIR)/fail/fixed_time.gds > $(GDS_CHECK_DIR)/fail/truncated.gds
	@if $(GDS_TIMES) $(GDS_CHECK_DIR)/fail/clock_time.gds > $(GDS_CHECK_DIR)/fail/clock_time.log; then \
	    echo "the GDS time check passed a GDS with the clock's time"; exit 1; fi
	@cat $(GDS_CHECK_DIR)/fail/clock_time.log
	@grep -qE "^FAIL BGNSTR clock_time: modified [1-9][0-9]{3}-" $(GDS_CHECK_DIR)/fail/clock_time.log
	@if $(GDS_TIMES) $(GDS_CHECK_DIR)/fail/truncated.gds > $(GDS_CHECK_DIR)/fail/truncated.log; then \
	    echo "the GDS time check passed a truncated GDS"; exit 1; fi
	@cat $(GDS_CHECK_DIR)/fail/truncated.log
	@grep -q "^FAIL .*: truncated" $(GDS_CHECK_DIR)/fail/truncated.log
	@echo "the GDS time check failed on the clock's time and on the truncated stream, as it must"

# The merges run with the gds target's command, one after the other, so the clock's time would differ between them if it were
# still written.
gds-repeat:
	mkdir -p $(GDS_CHECK_DIR)/repeat
	$(call gds_merge,$(BUILD)/final.def,$(GDS_CHECK_DIR)/repeat/first.gds) > $(GDS_CHECK_DIR)/repeat/first.log 2>&1
	$(call gds_merge,$(BUILD)/final.def,$(GDS_CHECK_DIR)/repeat/second.gds) > $(GDS_CHECK_DIR)/repeat/second.log 2>&1
	@if ! cmp $(GDS_CHECK_DIR)/repeat/first.gds $(GDS_CHECK_DIR)/repeat/second.gds; then \
	    echo "GDS REPEAT FAIL: two merges of $(BUILD)/final.def differ"; exit 1; fi
	@echo "GDS REPEAT PASS: two merges of $(BUILD)/final.def are equal, $$(stat -c %s $(GDS_CHECK_DIR)/repeat/first.gds) bytes"
