.PHONY: cts route eco clock_slew finish timing_modes check_gds_keepout check_gds_keepout_bad

CTS_INPUTS := $(BUILD)/place.odb $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/corners.tcl flow/cts.tcl \
  flow/clock_gates.tcl \
  flow/cts_modes.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/corners.tcl flow/route.tcl
ECO_INPUTS := $(BUILD)/route.odb $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/corners.tcl \
  flow/extract.tcl flow/eco.tcl
CLOCK_SLEW_INPUTS := $(BUILD)/eco.odb $(wildcard constraints/*.sdc) flow/settings.tcl flow/extract.tcl \
  flow/clock_slew.tcl
FINISH_INPUTS := $(BUILD)/clock_slew.odb flow/settings.tcl flow/corners.tcl flow/extract.tcl flow/split_nets.py flow/merge_wires.py flow/finish.tcl \
  flow/finish_gds.py $(wildcard flow/fill_*.py)

$(BUILD)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call input_hash,$(SDC))
$(BUILD)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call input_hash,$(SDC))
$(BUILD)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call input_hash,$(SDC))
$(BUILD)/clock_slew.sha256: $(CLOCK_SLEW_INPUTS) FORCE
	$(call input_hash)
$(BUILD)/finish.sha256: $(FINISH_INPUTS) FORCE
	$(call input_hash)

# The tree and the functional setup repair come first, then slew, setup and
# hold in each mode, a session each.
REPAIR_STEPS := capture shift func
# A margin of 0.1 ns left -0.02 ns at fast after routing (run r09).
HOLD_MARGIN ?= 0.15
$(BUILD)/cts.odb: $(BUILD)/cts.sha256
	$(call run_stage,cts,$(FLOW_ENV) $(OPENROAD) flow/cts.tcl)
	@in=$(BUILD)/cts_tree.odb; for step in $(REPAIR_STEPS); do \
	  out=$(BUILD)/cts_$$step.odb; \
	  echo "cts $$step: $(BUILD)/cts_$$step.log"; \
	  MODE=$$step IN=$$in OUT=$$out HOLD_MARGIN=$(HOLD_MARGIN) $(FLOW_ENV) \
	    $(OPENROAD) flow/cts_modes.tcl > $(BUILD)/cts_$$step.log 2>&1 || { tail -n 30 $(BUILD)/cts_$$step.log; exit 1; }; \
	  grep -h "worst setup" $(BUILD)/cts_$$step.log; \
	  in=$$out; \
	done; cp $$in $(BUILD)/cts.odb
$(BUILD)/route.odb: $(BUILD)/route.sha256
	$(call run_stage,route,$(FLOW_ENV) $(OPENROAD) flow/route.tcl)
# Rounds of repair on the routed database, each on its own extraction: func
# (slew and load, setup, hold), then capture, which times the reset tree from
# the rst_n pin and the scan enable tree from scan_en. The func round's fanout
# buffers on the reset trunk left -0.209 ns of recovery in capture (run r11),
# and the scan enable tree, built of buf_1 fanout chains at placement, kept
# +0.425 ns at the clock tree stage. The finish reads the last round's
# database.
ECO_STEPS ?= func capture
$(BUILD)/eco.odb: $(BUILD)/eco.sha256
	$(call run_stage,eco,{ in=$(BUILD)/route.odb; for step in $(ECO_STEPS); do \
	  echo "eco $$step: $(BUILD)/eco_$$step.odb"; \
	  DB=$$in SPEF=$${in%.odb}.spef $(FLOW_ENV) $(OPENROAD) flow/extract.tcl && \
	  MODE=$$step IN=$$in SPEF=$${in%.odb}.spef OUT=$(BUILD)/eco_$$step.odb $(FLOW_ENV) \
	    $(OPENROAD) flow/eco.tcl || { in=; break; }; \
	  in=$(BUILD)/eco_$$step.odb; \
	done; [ -n "$$in" ] && cp $$in $(BUILD)/eco.odb; })
# Clock pins that the repair rounds leave over the slew aim at typical get a
# stronger driver, on the last round's extraction.
$(BUILD)/clock_slew.odb: $(BUILD)/clock_slew.sha256
	$(call run_stage,clock_slew,{ DB=$(BUILD)/eco.odb SPEF=$(BUILD)/eco.spef $(FLOW_ENV) $(OPENROAD) flow/extract.tcl && \
	  IN=$(BUILD)/eco.odb SPEF=$(BUILD)/eco.spef OUT=$(BUILD)/clock_slew.odb $(FLOW_ENV) $(OPENROAD) flow/clock_slew.tcl; })
# Nets that the extractor splits are routed again, and the final database
# is extracted once more to see that none is left.
$(BUILD)/final.gds: $(BUILD)/finish.sha256
	$(call run_stage,finish,{ DB=$(BUILD)/clock_slew.odb SPEF=$(BUILD)/clock_slew.spef $(FLOW_ENV) $(OPENROAD) flow/extract.tcl && \
	  python3 flow/split_nets.py $(BUILD)/clock_slew.spef > $(BUILD)/clock_slew_split_nets.txt && \
	  SPLIT_NETS=$(BUILD)/clock_slew_split_nets.txt $(FLOW_ENV) $(OPENROAD) flow/finish.tcl && \
	  DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(FLOW_ENV) $(OPENROAD) flow/extract.tcl && \
	  python3 flow/split_nets.py $(BUILD)/final.spef > $(BUILD)/final_split_nets.txt && \
	  { test ! -s $(BUILD)/final_split_nets.txt || { echo "finish: nets still split:"; cat $(BUILD)/final_split_nets.txt; false; }; }; })

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
clock_slew: $(BUILD)/clock_slew.odb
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

# every mode at slow and fast, one session each, on a database (and its SPEF
# when routed)
TIMING_DB ?= $(BUILD)/cts.odb
TIMING_SPEF ?=
TIMING_DIR ?= $(BUILD)/timing_$(basename $(notdir $(TIMING_DB)))
timing_modes:
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/*.failed
	@for mode in func mbist capture shift; do for corner in slow fast; do \
	  ( MODE=$$mode CORNER=$$corner DB=$(TIMING_DB) SPEF=$(TIMING_SPEF) REPORT=$(TIMING_DIR)/$$mode.$$corner.rpt \
	    BUILD_DIR=$(BUILD) THREADS=1 $(OPENROAD) flow/mode_timing.tcl > $(TIMING_DIR)/$$mode.$$corner.log 2>&1 \
	    || echo "$$mode $$corner: failed, see $(TIMING_DIR)/$$mode.$$corner.log" > $(TIMING_DIR)/$$mode.$$corner.failed ) & \
	done; done; wait
	@grep -h "worst setup" $(TIMING_DIR)/*.log
	@! cat $(TIMING_DIR)/*.failed 2>/dev/null | grep .
