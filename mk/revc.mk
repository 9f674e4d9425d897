# REVISION C
# Revision C is revision B with CTRL bit 2, jump_epochs_off. Its patches in eco/c/ apply on
# revision B's patched copy, in build/revc/ (build/revc_1067/ at the faster grade), so that the
# sources of revisions A and B stay as they are.
REVC_DIR := build/revc$(GRADE_SUFFIX)
REVC_PATCHES := eco/c/rtl.patch eco/c/bench.patch eco/c/doc.patch
REVC_RTL = $(addprefix $(REVC_DIR)/,$(RTL_FILES))
REVC_BENCH = $(REVC_DIR)/tb/rat_model.sv $(REVC_DIR)/tb/rat_traffic.sv $(REVC_DIR)/tb/rat_tb.sv

.PHONY: revc-patch

# PATCHED COPY
# The design description of revision C names the patched copies, relative to the repository.
revc-patch:
	rm -rf $(REVC_DIR)/rtl $(REVC_DIR)/tb $(REVC_DIR)/doc $(REVC_DIR)/design.json
	mkdir -p $(REVC_DIR)
	cp -r rtl tb doc design.json $(REVC_DIR)/
	for patch in $(ECO_PATCHES) $(REVC_PATCHES); do \
	    if [ -f $$patch ]; then patch -p1 -s --no-backup-if-mismatch -d $(REVC_DIR) < $$patch || exit 1; \
	    else echo "no $$patch"; exit 1; fi; \
	done
	python3 scripts/grade_design.py $(REVC_DIR)/design.json $(REVC_DIR)/design.json --period-ns $(GRADE_PERIOD_NS)
	sed -i -e 's|"rtl/|"$(REVC_DIR)/rtl/|' -e 's|"tb/|"$(REVC_DIR)/tb/|' -e 's|"doc/|"$(REVC_DIR)/doc/|' \
	    $(REVC_DIR)/design.json
	@echo "patched copy in $(REVC_DIR)"
