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

.PHONY: scan_trace scan_trace_bad

# chain groups traced through test clock muxes and inserted clock gates
scan_trace:
	NETLIST=tests/cases/scan_trace.v $(OPENROAD) scripts/check_scan_trace.tcl

# the check must reject a flop behind an inserted clock gate on the free core clock
scan_trace_bad:
	@mkdir -p $(BUILD)
	@if NETLIST=tests/cases/scan_trace_bad.v $(OPENROAD) scripts/check_scan_trace.tcl > $(BUILD)/scan_trace_bad.log 2>&1; then \
	  echo "scan trace check passed a flop outside the chain groups"; exit 1; \
	fi
	@grep "^SCAN_TRACE FAIL" $(BUILD)/scan_trace_bad.log
	@grep -q "^SCAN_TRACE FAIL scan swap: .*clocked outside the four chain groups" $(BUILD)/scan_trace_bad.log

.PHONY: topmetal2_space_bad

# the own TopMetal2 rule, which the sign-off drc runs on the GDS, must flag the
# wide lines 4 um apart in both directions and leave the pair 5 um apart
topmetal2_space_bad:
	@mkdir -p $(BUILD)
	klayout -b -r tests/cases/topmetal2_space_bad.py -rd output=$(CURDIR)/$(BUILD)/topmetal2_space_bad.gds
	klayout -b -r signoff/rules/topmetal2_space.drc -rd input=$(CURDIR)/$(BUILD)/topmetal2_space_bad.gds \
	  -rd top_cell=topmetal2_space_bad -rd report=$(CURDIR)/$(BUILD)/topmetal2_space_bad.lyrdb
	@grep "edge-pair" $(BUILD)/topmetal2_space_bad.lyrdb
	@test "$$(grep -c '<item>' $(BUILD)/topmetal2_space_bad.lyrdb)" -eq 2
	@test "$$(grep -c 'edge-pair: ([0-9.]*,1[04];[0-9.]*,1[04])/' $(BUILD)/topmetal2_space_bad.lyrdb)" -eq 2
