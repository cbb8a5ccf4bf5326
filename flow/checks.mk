.PHONY: check_routed check_routed_bad

ROUTED_DB ?= $(BUILD)/final.odb

# utilization and hold buffer share of the routed database
check_routed:
	DB=$(ROUTED_DB) $(OPENROAD) scripts/check_routed.tcl

# the check must reject a core filled past the band and a cell area with too many hold buffers
check_routed_bad:
	@mkdir -p $(BUILD)
	@if DB=tests/cases/routed_bad.def $(OPENROAD) scripts/check_routed.tcl > $(BUILD)/check_routed_bad.log 2>&1; then \
	  echo "routed check passed a bad design"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/check_routed_bad.log
	@grep -q "^FAIL utilization [0-9]" $(BUILD)/check_routed_bad.log
	@grep -q "^FAIL hold buffer share [0-9]" $(BUILD)/check_routed_bad.log
