.PHONY: cts route finish check_gds_keepout check_gds_keepout_bad

CTS_INPUTS := $(BUILD)/place.odb $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/cts.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/route.tcl
FINISH_INPUTS := $(BUILD)/route.odb flow/settings.tcl flow/finish.tcl flow/finish_gds.py

$(BUILD)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call input_hash,$(SDC))
$(BUILD)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call input_hash,$(SDC))
$(BUILD)/finish.sha256: $(FINISH_INPUTS) FORCE
	$(call input_hash)

$(BUILD)/cts.odb: $(BUILD)/cts.sha256
	$(call run_stage,cts,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl)
$(BUILD)/route.odb: $(BUILD)/route.sha256
	$(call run_stage,route,$(FLOW_ENV) $(OPENROAD) flow/route.tcl)
$(BUILD)/final.gds: $(BUILD)/finish.sha256
	$(call run_stage,finish,$(FLOW_ENV) $(OPENROAD) flow/finish.tcl)

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds

check_gds_keepout: $(BUILD)/final.gds
	python3 scripts/check_gds_keepout.py $(BUILD)/final.gds $(BUILD)/final.def

# the check must find the shapes that the bad case draws in the monitor area
check_gds_keepout_bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_gds_keepout.py tests/cases/keepout_bad.txt tests/cases/keepout_bad.def \
	  > $(BUILD)/check_gds_keepout_bad.log 2>&1; then \
	  echo "keep-out check passed a bad layout"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/check_gds_keepout_bad.log
