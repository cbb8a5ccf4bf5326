DESIGN := lanternfish
BUILD := build/$(DESIGN)
THREADS ?= 6
SDC ?= constraints/func.sdc

# the rtl file list comes from design.json, else lf_pkg.sv and then every rtl file
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  echo rtl/lf_pkg.sv $(filter-out rtl/lf_pkg.sv,$(sort $(wildcard rtl/*.sv))))
endif

OPENROAD := openroad -no_init -exit
FLOW_ENV := BUILD_DIR=$(BUILD) THREADS=$(THREADS) SDC=$(SDC)

.PHONY: all synth floorplan pdn place congestion check_floorplan check_floorplan_bad check_scan_enable check_scan_enable_bad clean FORCE
all: place

# Each stage reruns only when the hash of its inputs changes. The hash file
# is rewritten only then, so make's date check on it follows the content.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(strip $(1))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, keep its log, show its tail on failure
define run_stage
	@echo "$(1): $(BUILD)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(BUILD)/$(1).log; echo "$(1): failed"; exit 1; \
	fi
endef

SYNTH_INPUTS := $(RTL_FILES) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/settings.tcl flow/setup.tcl flow/floorplan.tcl
PDN_INPUTS := $(BUILD)/floorplan.odb flow/settings.tcl flow/setup.tcl flow/pdn.tcl flow/sram_vias.tcl
PLACE_INPUTS := $(BUILD)/pdn.odb $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/setup.tcl \
  flow/place.tcl flow/scan.tcl flow/clock_gates.tcl flow/spares.tcl

$(BUILD)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call input_hash,$(RTL_FILES))
$(BUILD)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call input_hash)
$(BUILD)/pdn.sha256: $(PDN_INPUTS) FORCE
	$(call input_hash)
$(BUILD)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call input_hash,$(SDC))

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	$(call run_stage,synth,RTL_FILES="$(RTL_FILES)" $(FLOW_ENV) yosys -c flow/synth.tcl)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha256
	$(call run_stage,floorplan,$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sha256
	$(call run_stage,pdn,$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)
$(BUILD)/place.odb: $(BUILD)/place.sha256
	$(call run_stage,place,$(FLOW_ENV) $(OPENROAD) flow/place.tcl)

$(BUILD)/place.png: $(BUILD)/place.odb flow/image.tcl
	$(call run_stage,image,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) openroad -no_init -gui -exit flow/image.tcl)

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/place.png

# global route of the placed design, for its congestion map
congestion: $(BUILD)/place.odb
	$(call run_stage,congestion,$(FLOW_ENV) $(OPENROAD) flow/congestion.tcl)

check_floorplan: $(BUILD)/place.odb
	DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# scan_en timed to every test enable in capture, and the check's failing case
# with scan_en held by case analysis
check_scan_enable: $(BUILD)/place.odb
	DB=$(BUILD)/place.odb THREADS=$(THREADS) $(OPENROAD) scripts/check_scan_enable.tcl

check_scan_enable_bad: $(BUILD)/place.odb
	@if DB=$(BUILD)/place.odb SDC=tests/cases/scan_enable_held.sdc THREADS=$(THREADS) $(OPENROAD) \
	  scripts/check_scan_enable.tcl > $(BUILD)/check_scan_enable_bad.log 2>&1; then \
	  echo "scan enable check passed scan_en held by case analysis"; exit 1; \
	fi
	@grep "^SCAN_ENABLE FAIL no max path from scan_en" $(BUILD)/check_scan_enable_bad.log | head -n 3

# the check must reject a tower with both srams in R0 and a cell in the keep-out
check_floorplan_bad:
	@mkdir -p $(BUILD)
	@if DB=tests/cases/floorplan_bad.def CHECKS="keepout towers" $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/check_floorplan_bad.log
	@grep -q "tower stacks R0 over R0" $(BUILD)/check_floorplan_bad.log
	@grep -q "lies in the monitor keep-out" $(BUILD)/check_floorplan_bad.log

clean:
	rm -rf $(BUILD)

# verification
.PHONY: ci signoff bench reset_x model chain_flush chain_flush_final chain_flush_bad sram_gate sram_gate_final sram_gate_bad
ci:
	THREADS=$(THREADS) scripts/ci.sh

# every stage to the GDS and views, the signoff command, the own checks and
# the hand-off of the run named by RUN
signoff:
	THREADS=$(THREADS) RUN=$(RUN) scripts/signoff.sh

bench:
	signoff run signoff/lanternfish.toml --only lock,design,bench --out build/signoff/bench

# testbench runs on reference changes and on a lane that rejoins a search, outside CI
.PHONY: bench_review
bench_review:
	THREADS=$(THREADS) scripts/run_bench.sh review_fallback review_unaligned_reference review_reference_frame \
	  review_search_rejoin review_ref_rewrite review_reference_timing review_same_cycle_reset review_partner_behind \
	  review_gap_handover review_scan_live review_carrier_negative

# the delay search over the noise seeds that the sign-off runs leave out
SEARCH_SEEDS_LONG := 3 4 5 6 7 8
.PHONY: bench_long
bench_long:
	THREADS=$(THREADS) scripts/run_bench.sh $(foreach seed,$(SEARCH_SEEDS_LONG),"search +noise_seed=$(seed)")

reset_x: $(BUILD)/synth.v
	scripts/reset_x.sh $(BUILD)/synth.v

model:
	python3 model/lanternfish_model.py selftest

# clock tree, routing and finish
-include flow/backend.mk

# scan shift simulation on the placed netlist
$(BUILD)/place.v: $(BUILD)/place.odb
	echo "read_db $(BUILD)/place.odb; write_verilog $(BUILD)/place.v" | openroad -no_init -exit > $(BUILD)/place_netlist.log 2>&1

chain_flush: $(BUILD)/place.v
	scripts/chain_flush.sh $(BUILD)/place.v $(BUILD)/chains.txt

# the same on the final netlist, with its tree, hold buffers and diodes
chain_flush_final: $(BUILD)/final.gds
	scripts/chain_flush.sh $(BUILD)/final.v $(BUILD)/chains.txt

# the check must reject a chain report whose length disagrees with the flush
chain_flush_bad: $(BUILD)/place.v
	@if scripts/chain_flush.sh $(BUILD)/place.v tests/cases/chains_bad.txt > $(BUILD)/chain_flush_bad.log 2>&1; then \
	  echo "chain flush passed a wrong chain report"; exit 1; \
	fi
	@grep "^CHAIN_FLUSH FAIL" $(BUILD)/chain_flush_bad.log
# SRAM enables held low in test mode, at RTL and on the final netlist
sram_gate:
	scripts/sram_gate.sh rtl

sram_gate_final: $(BUILD)/final.gds
	scripts/sram_gate.sh $(BUILD)/final.v

# the check must reject a wrapper without the test mode gate
sram_gate_bad:
	@mkdir -p build/sram_gate
	@if scripts/sram_gate.sh rtl tests/cases/sram_gate_ungated_wrapper.sv > build/sram_gate/sram_gate_bad.log 2>&1; then \
	  echo "SRAM gate check passed a wrapper without the gate"; exit 1; \
	fi
	@grep -m 3 "^SRAM_GATE FAIL at" build/sram_gate/sram_gate_bad.log
-include flow/checks.mk
-include flow/views.mk
-include flow/ir_shift.mk
-include flow/handoff.mk
