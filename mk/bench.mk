# BENCH CHECKS ON BAD INPUTS
# Each check of the bench's scoreboard must fail once. Two runs on the RTL break the protocol on
# purpose, and three RTL copies are changed by the sed scripts in tests/cases/bench_fail/. The
# copies run without the model's comparison, which would otherwise fail first, so only the
# scoreboard can catch them.
BENCH_FAIL_DIR := build/bench_fail
BENCH_THREADS := 4
BENCH_VERILATOR = verilator $(subst -j $(ECO_THREADS),-j $(BENCH_THREADS),$(VERILATOR_FLAGS))
BENCH_CASES := tests/cases/bench_fail

.PHONY: bench-fail

# bench_fail_build NAME, RTL files
define bench_fail_build
	mkdir -p $(BENCH_FAIL_DIR)/$(1)
	$(BENCH_VERILATOR) --Mdir $(BENCH_FAIL_DIR)/$(1)/obj $(2) $(BENCH_MODELS) $(BASE_BENCH) -o Vrat_tb \
	    > $(BENCH_FAIL_DIR)/$(1)/build.log 2>&1
endef

# bench_fail_copy NAME, RTL file, sed script: a copy of rtl/ with one file changed
define bench_fail_copy
	rm -rf $(BENCH_FAIL_DIR)/$(1)
	mkdir -p $(BENCH_FAIL_DIR)/$(1)
	cp -r rtl $(BENCH_FAIL_DIR)/$(1)/
	sed -i -f $(3) $(BENCH_FAIL_DIR)/$(1)/rtl/$(2)
	@if cmp -s rtl/$(2) $(BENCH_FAIL_DIR)/$(1)/rtl/$(2); then echo "$(3) changed nothing in $(2)"; exit 1; fi
endef

# bench_fail_run BUILD, NAME, plusargs, start of the expected message
define bench_fail_run
	@$(BENCH_FAIL_DIR)/$(1)/obj/Vrat_tb $(3) $(CLOCK_PLUSARG) > $(BENCH_FAIL_DIR)/$(1)/$(2).log 2>&1 < /dev/null || true
	@if grep -qx "BENCH PASS" $(BENCH_FAIL_DIR)/$(1)/$(2).log; then echo "$(2): the bench passed"; exit 1; fi
	@if ! grep -x -B1 "BENCH FAIL" $(BENCH_FAIL_DIR)/$(1)/$(2).log | head -1 | grep -q "^cycle [0-9]*: $(4)"; then \
	    echo "$(2): the bench did not fail on $(4)"; grep -m 3 "^cycle\|BENCH FAIL\|Error" $(BENCH_FAIL_DIR)/$(1)/$(2).log; exit 1; fi
	@echo "$(2): $$(grep -x -B1 "BENCH FAIL" $(BENCH_FAIL_DIR)/$(1)/$(2).log | head -1)"
endef

bench-fail:
	rm -rf $(BENCH_FAIL_DIR)
	$(call bench_fail_build,protocol,$(RTL_FILES))
	$(call bench_fail_run,protocol,early_flush,+test=recovery +break=early_flush,tag ownership:)
	$(call bench_fail_run,protocol,late_writeback,+test=wakeup +break=late_writeback,ready truth:)
	$(call bench_fail_copy,open_mask,rat_search.sv,$(BENCH_CASES)/search_without_open_mask.sed)
	$(call bench_fail_build,open_mask,$(addprefix $(BENCH_FAIL_DIR)/open_mask/,$(RTL_FILES)))
	$(call bench_fail_run,open_mask,search_without_open_mask,+test=recovery +compare=off,source tag:)
	$(call bench_fail_copy,core_up,rat_apb.sv,$(BENCH_CASES)/core_up_in_reset.sed)
	$(call bench_fail_build,core_up,$(addprefix $(BENCH_FAIL_DIR)/core_up/,$(RTL_FILES)))
	$(call bench_fail_run,core_up,core_up_in_reset,+test=core_reset +compare=off,controls:)
	$(call bench_fail_copy,dispatch,rat_output.sv,$(BENCH_CASES)/dispatch_after_discard.sed)
	$(call bench_fail_build,dispatch,$(addprefix $(BENCH_FAIL_DIR)/dispatch/,$(RTL_FILES)))
	$(call bench_fail_run,dispatch,dispatch_after_discard,+test=recovery +compare=off,dispatched group:)
	@echo "every scoreboard check failed on its bad input, as it must"
