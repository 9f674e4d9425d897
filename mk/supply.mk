# SUPPLY WIRING OF REVISION B
# The power grid is frozen for revision B, but sign-off's frozen table does not cover it, so the
# special wires and vias of VDD and VSS in both routed DEFs must be equal. The target reads the
# DEFs as they are and never builds them.
SUPPLY_DIR := build/supply$(GRADE_SUFFIX)
SUPPLY_BASE_DEF ?= $(BUILD)/final.def
SUPPLY_ECO_DEF ?= $(ECO_DIR)/final.def
SUPPLY_WIRING = python3 scripts/supply_wiring.py
SUPPLY_CASES := tests/cases/supply_wiring

.PHONY: supply-wiring supply-wiring-fail

supply-wiring:
	$(SUPPLY_WIRING) $(SUPPLY_BASE_DEF) $(SUPPLY_ECO_DEF)

# supply_wiring_case NAME, difference the check must report
define supply_wiring_case
	sed -f $(SUPPLY_CASES)/$(1).sed $(SUPPLY_ECO_DEF) > $(SUPPLY_DIR)/$(1).def
	@if cmp -s $(SUPPLY_ECO_DEF) $(SUPPLY_DIR)/$(1).def; then \
	    echo "$(SUPPLY_CASES)/$(1).sed changed nothing"; exit 1; fi
	@if $(SUPPLY_WIRING) $(SUPPLY_ECO_DEF) $(SUPPLY_DIR)/$(1).def > $(SUPPLY_DIR)/$(1).log; then \
	    echo "the supply wiring check passed $(SUPPLY_DIR)/$(1).def"; exit 1; fi
	@grep "^only in\|^SUPPLY WIRING" $(SUPPLY_DIR)/$(1).log
	@grep -qxF "only in $(SUPPLY_ECO_DEF): $(2)" $(SUPPLY_DIR)/$(1).log
	@grep -qx "SUPPLY WIRING FAIL: 1 difference" $(SUPPLY_DIR)/$(1).log
endef

# One VDD strap of M5 and one M5 to M6 via of VSS are deleted from copies of the revision-B DEF.
# Each copy is compared with the DEF it was made from, so the deleted element must be the only
# difference whether or not revision B kept the grid.
supply-wiring-fail:
	mkdir -p $(SUPPLY_DIR)
	$(call supply_wiring_case,missing_strap,VDD ROUTED M5 120 STRIPE ( 60972 1327 ) ( 60972 66173 ))
	$(call supply_wiring_case,missing_via,VSS ROUTED M5 STRIPE ( 195780 33993 ) via5_6_120_288_1_2_58_322)
	@echo "the supply wiring check failed on the missing strap and the missing via, as it must"
