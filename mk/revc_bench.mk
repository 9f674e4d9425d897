# REVISION C BENCH
# The bench of revision C is revision B's with CTRL bit 2 in its model and its cases, applied by
# eco/c/bench.patch. Every build and run goes to its own folder under REVC_DIR.
REVC_THREADS := 4
REVC_VERILATOR = verilator $(subst -j $(ECO_THREADS),-j $(REVC_THREADS),$(VERILATOR_FLAGS))
REVC_CASES := tests/cases/revc

.PHONY: revc-bench revc-bench-fail revc-traces revc-traces-reference revc-traces-fail revc-mutants

# revc_build NAME, RTL files, bench files
define revc_build
	rm -rf $(REVC_DIR)/$(1)
	mkdir -p $(REVC_DIR)/$(1)
	$(REVC_VERILATOR) --Mdir $(REVC_DIR)/$(1)/obj $(2) $(BENCH_MODELS) $(3) -o Vrat_tb > $(REVC_DIR)/$(1)/build.log 2>&1 \
	    || { tail -20 $(REVC_DIR)/$(1)/build.log; exit 1; }
endef

# revc_runs NAME: every run of the design description on NAME's build, one log each
define revc_runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(REVC_DIR)/design.json > $(REVC_DIR)/$(1)/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	    log=$(REVC_DIR)/$(1)/$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-').log; \
	    start=$$(date +%s%N); \
	    $(REVC_DIR)/$(1)/obj/Vrat_tb $$arguments $(CLOCK_PLUSARG) > $$log 2>&1 < /dev/null; \
	    code=$$?; \
	    milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	    seconds=$$((milliseconds / 1000)).$$((milliseconds % 1000 / 100)); \
	    if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); echo "PASS $$arguments ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$arguments ($$seconds s)"; grep -m 3 "^cycle\|BENCH FAIL\|Error" $$log; \
	    fi; \
	done < $(REVC_DIR)/$(1)/runs.txt; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
endef

# REVISION-C BENCH, REVISION-C RTL
revc-bench: revc-patch
	$(call revc_build,bench,$(REVC_RTL),$(REVC_BENCH))
	$(call revc_runs,bench)

# revc_fail_run NAME, plusargs, start of the message that must end the run
revc_empty :=
revc_space := $(revc_empty) $(revc_empty)
revc_comma := ,
revc_log = $(REVC_DIR)/$(1)/$(subst $(revc_space),_,$(subst =,-,$(subst +,,$(2)))).log

define revc_fail_run
	-$(REVC_DIR)/$(1)/obj/Vrat_tb $(2) $(CLOCK_PLUSARG) > $(call revc_log,$(1),$(2)) 2>&1 < /dev/null
	@log=$(call revc_log,$(1),$(2)); \
	if grep -qx "BENCH PASS" $$log; then echo "$(1) $(2): the bench passed"; exit 1; fi; \
	message=$$(grep -m 1 "^cycle [0-9]*: " $$log); \
	echo "$(1) $(2): $$message"; \
	grep -A 2 "^cycle [0-9]*: dsp_op" $$log | tail -n +2; \
	echo "$$message" | grep -q "^cycle [0-9]*: $(3)" || { echo "$(1) $(2): the bench did not fail on $(3)"; exit 1; }
endef

# revc_changed_copy FOLDER, source folder, file, sed script: a copy of the source folder in FOLDER
# with one file changed
define revc_changed_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2) $(1)/
	sed -i -f $(4) $(1)/$(notdir $(2))/$(3)
	@if cmp -s $(2)/$(3) $(1)/$(notdir $(2))/$(3); then echo "$(4) changed nothing in $(3)"; exit 1; fi
endef

# CROSSED BENCHES
# Revision B's bench must fail on revision C's RTL at the first read of CTRL that returns bit 2,
# and revision C's bench on revision B's RTL both there and where a jump opens an epoch under bit 2.
# The checks of revision C's bench that the model does not make must fail as well: the scoreboard
# on a copy of the RTL whose jump rule ignores bit 2, with the model's comparison off, and each
# count of the new cases on a copy of the bench that leaves its case out.
revc-bench-fail: revc-patch eco-patch
	$(call revc_build,b_bench,$(REVC_RTL),$(ECO_BENCH))
	$(call revc_build,b_rtl,$(ECO_RTL),$(REVC_BENCH))
	$(call revc_fail_run,b_bench,+test=apb,apb_prdata expected 00000002 got 00000006 (paddr 000 pslverr 0))
	$(call revc_fail_run,b_rtl,+test=apb,apb_prdata expected 00000006 got 00000002 (paddr 000 pslverr 0))
	$(call revc_fail_run,b_rtl,+test=limit,dsp_op slot)
	$(call revc_changed_copy,$(REVC_DIR)/jump_rule_source,$(REVC_DIR)/rtl,rat_epoch_ctrl.sv,$(REVC_CASES)/mutants/rule_ignores_bit.sed)
	$(call revc_build,jump_rule,$(addprefix $(REVC_DIR)/jump_rule_source/,$(RTL_FILES)),$(REVC_BENCH))
	$(call revc_fail_run,jump_rule,+test=recovery +compare=off,controls: dispatch slot [01]$(revc_comma) kind [23] opens epoch [0-7] under jump_epochs_off)
	$(call revc_changed_copy,$(REVC_DIR)/holes_source,$(REVC_DIR)/tb,rat_tb.sv,$(REVC_CASES)/coverage_holes.sed)
	$(call revc_build,holes,$(REVC_RTL),$(addprefix $(REVC_DIR)/holes_source/tb/,$(notdir $(REVC_BENCH))))
	$(call revc_fail_run,holes,+test=limit,the run missed a case of jump_epochs_off)
	$(call revc_fail_run,holes,+test=core_reset,jump_epochs_off across a core reset: no jump)
	$(call revc_fail_run,holes,+test=apb_reset,jump_epochs_off across APB resets: the run missed)
	@echo "each bench failed on the other revision's RTL, and each new check on its bad input, as they must"

# PORT TRACES AGAINST REVISION B
# Revision B's bench with every write of CTRL cleared in bit 2 runs on revision B's RTL and on
# revision C's, and the port traces of each run must be equal.
REVC_TRACE_DIR = $(REVC_DIR)/traces
REVC_TRACE_TB = $(REVC_TRACE_DIR)/tb/rat_model.sv $(REVC_TRACE_DIR)/tb/rat_traffic.sv $(REVC_TRACE_DIR)/tb/rat_tb.sv
REVC_TRACE_BENCH = $(BENCH_MODELS) $(REVC_TRACE_TB) $(PORT_TRACE_TOP)
REVC_TRACE_VERILATOR = $(subst --top-module rat_tb,--top-module port_trace_top,$(REVC_VERILATOR))

# revc_trace_record FOLDER, RTL files: the changed bench on that RTL, every run recorded
define revc_trace_record
	rm -rf $(1)
	mkdir -p $(1)
	$(REVC_TRACE_VERILATOR) --Mdir $(1)/obj $(2) $(REVC_TRACE_BENCH) -o Vport_trace_top > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
	$(PORT_TRACE) record --binary $(1)/obj/Vport_trace_top --design $(REVC_DIR)/design.json --plusargs '$(CLOCK_PLUSARG)' \
	    --simulator-arguments '$(TRACE_RUN_ARGUMENTS)' --jobs $(REVC_THREADS) --traces $(1)/traces
endef

# revc_trace_compare FOLDER: the folder's traces against revision B's, into FOLDER/compare.log, with
# the exit code left in $$code
define revc_trace_compare
$(PORT_TRACE) compare $(REVC_TRACE_DIR)/b/digests $(1)/traces --bench $(REVC_TRACE_BENCH) \
    --reference-traces $(REVC_TRACE_DIR)/b/traces > $(1)/compare.log; \
code=$$?
endef

revc-traces-reference: revc-patch eco-patch
	rm -rf $(REVC_TRACE_DIR)
	mkdir -p $(REVC_TRACE_DIR)
	cp -r $(ECO_DIR)/tb $(REVC_TRACE_DIR)/
	sed -i -f $(REVC_CASES)/ctrl_bit2_cleared.sed $(REVC_TRACE_DIR)/tb/rat_tb.sv
	@if cmp -s $(ECO_DIR)/tb/rat_tb.sv $(REVC_TRACE_DIR)/tb/rat_tb.sv; then \
	    echo "ctrl_bit2_cleared.sed changed nothing"; exit 1; fi
	$(call revc_trace_record,$(REVC_TRACE_DIR)/b,$(ECO_RTL))
	$(PORT_TRACE) digest --traces $(REVC_TRACE_DIR)/b/traces --out $(REVC_TRACE_DIR)/b/digests \
	    --block $(PORT_TRACE_BLOCK) --bench $(REVC_TRACE_BENCH) --require-pass \
	    --source "Revision B RTL in $(ECO_DIR) with revision B's bench, every CTRL write cleared in bit 2"

revc-traces: revc-traces-reference
	$(call revc_trace_record,$(REVC_TRACE_DIR)/c,$(REVC_RTL))
	@$(call revc_trace_compare,$(REVC_TRACE_DIR)/c); \
	cat $(REVC_TRACE_DIR)/c/compare.log; \
	exit $$code

# A copy of revision C's RTL whose jump rule reads throttle in place of bit 2 must differ from
# revision B with bit 2 at 0.
revc-traces-fail: revc-traces-reference
	rm -rf $(REVC_TRACE_DIR)/defect
	mkdir -p $(REVC_TRACE_DIR)/defect/source
	cp -r $(REVC_DIR)/rtl $(REVC_TRACE_DIR)/defect/source/
	sed -i -f $(REVC_CASES)/jump_rule_on_throttle.sed $(REVC_TRACE_DIR)/defect/source/rtl/rat_epoch_ctrl.sv
	@if cmp -s $(REVC_DIR)/rtl/rat_epoch_ctrl.sv $(REVC_TRACE_DIR)/defect/source/rtl/rat_epoch_ctrl.sv; then \
	    echo "jump_rule_on_throttle.sed changed nothing"; exit 1; fi
	$(call revc_trace_record,$(REVC_TRACE_DIR)/defect/run,$(addprefix $(REVC_TRACE_DIR)/defect/source/,$(RTL_FILES)))
	@$(call revc_trace_compare,$(REVC_TRACE_DIR)/defect/run); \
	if [ $$code -eq 0 ]; then echo "the port traces passed the jump rule on throttle"; exit 1; fi; \
	grep "^FAIL\|^port traces" $(REVC_TRACE_DIR)/defect/run/compare.log; \
	grep -m 1 -A 2 "first difference at clk cycle" $(REVC_TRACE_DIR)/defect/run/compare.log; \
	grep -q "first difference at clk cycle" $(REVC_TRACE_DIR)/defect/run/compare.log \
	    || { echo "the comparison named no differing cycle"; exit 1; }
	@echo "the port traces failed on the jump rule on throttle, as they must"

# MUTANTS OF THE CHANGE
# Each sed script in tests/cases/revc/mutants changes a copy of revision C's RTL. The bench runs
# in the order of the design description until one run fails, and the mutant is caught by it.
REVC_MUTANTS = $(sort $(wildcard $(REVC_CASES)/mutants/*.sed))
REVC_MUTANT_DIR = $(REVC_DIR)/mutants

define revc_newline


endef

# revc_mutant SCRIPT: the mutant's verdict in its folder's verdict.txt, which the table reads
define revc_mutant
	@folder=$(REVC_MUTANT_DIR)/$(basename $(notdir $(1))); \
	mkdir -p $$folder; \
	cp -r $(REVC_DIR)/rtl $$folder/; \
	for file in $$folder/rtl/*.sv; do sed -i -f $(1) $$file; done; \
	changed=""; \
	for file in $(notdir $(RTL_FILES)); do cmp -s $(REVC_DIR)/rtl/$$file $$folder/rtl/$$file || changed="$$changed$$file "; done; \
	echo "$$changed" > $$folder/changed.txt; \
	if [ -z "$$changed" ]; then \
	    echo "changed nothing" > $$folder/verdict.txt; echo "$(basename $(notdir $(1))): changed nothing"; exit 0; fi; \
	if ! $(REVC_VERILATOR) --Mdir $$folder/obj $(addprefix $$folder/,$(RTL_FILES)) $(BENCH_MODELS) $(REVC_BENCH) \
	    -o Vrat_tb > $$folder/build.log 2>&1; then \
	    echo "did not build" > $$folder/verdict.txt; echo "$(basename $(notdir $(1))): did not build"; exit 0; fi; \
	echo "survived" > $$folder/verdict.txt; \
	while read -r arguments; do \
	    log=$$folder/$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-').log; \
	    $$folder/obj/Vrat_tb $$arguments $(CLOCK_PLUSARG) > $$log 2>&1 < /dev/null; \
	    if grep -qx "BENCH FAIL" $$log; then \
	        printf 'caught\t%s\t%s\n' "$$arguments" "$$(grep -m 1 "^cycle [0-9]*: " $$log)" > $$folder/verdict.txt; \
	        break; \
	    elif ! grep -qx "BENCH PASS" $$log; then \
	        printf 'run error\t%s\t%s\n' "$$arguments" "see $$log" > $$folder/verdict.txt; \
	        break; \
	    fi; \
	done < $(REVC_MUTANT_DIR)/runs.txt; \
	echo "$(basename $(notdir $(1))): $$(cut -f 1,2 $$folder/verdict.txt | tr '\t' ' ')"
endef

revc-mutants: revc-patch
	rm -rf $(REVC_MUTANT_DIR)
	mkdir -p $(REVC_MUTANT_DIR)
	@if [ -z "$(REVC_MUTANTS)" ]; then echo "no mutants in $(REVC_CASES)/mutants"; exit 1; fi
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(REVC_DIR)/design.json > $(REVC_MUTANT_DIR)/runs.txt
	$(foreach script,$(REVC_MUTANTS),$(call revc_mutant,$(script))$(revc_newline))
	@caught=0; missed=0; \
	printf '%-24s %-18s %-15s %-22s %s\n' mutant file verdict run "first failure" > $(REVC_MUTANT_DIR)/table.txt; \
	for script in $(REVC_MUTANTS); do \
	    name=$$(basename $$script .sed); folder=$(REVC_MUTANT_DIR)/$$name; \
	    verdict=$$(cut -f 1 $$folder/verdict.txt); \
	    printf '%-24s %-18s %-15s %-22s %s\n' $$name "$$(cat $$folder/changed.txt)" "$$verdict" \
	        "$$(cut -s -f 2 $$folder/verdict.txt)" "$$(cut -s -f 3 $$folder/verdict.txt | sed 's/^cycle //' | cut -c 1-80)" \
	        >> $(REVC_MUTANT_DIR)/table.txt; \
	    if [ "$$verdict" = caught ]; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	cat $(REVC_MUTANT_DIR)/table.txt; \
	echo "mutants: $$caught caught, $$missed not caught"; \
	[ $$missed -eq 0 ]
