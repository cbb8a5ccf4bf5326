.PHONY: handoff handoff_bad pad_tables

HANDOFF_DB ?= $(BUILD)/final.odb
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
HANDOFF_CONFIG ?= signoff/$(DESIGN).toml
HANDOFF_SHIFT ?= $(BUILD)/ir_shift
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN := $(HANDOFF_DIR)_run
RUN ?=

# Run one hand-off step with its log in HANDOFF_RUN, and show the log's
# verdict lines on failure.
define run_handoff
	@echo "$(1): $(HANDOFF_RUN)/$(1).log"
	@if $(2) > $(HANDOFF_RUN)/$(1).log 2>&1; then \
	  echo "$(1): done"; \
	else \
	  grep "^FAIL" $(HANDOFF_RUN)/$(1).log || tail -n 20 $(HANDOFF_RUN)/$(1).log; \
	  echo "$(1): failed"; exit 1; \
	fi
endef

# The packaging set is taken from a finished build and never rebuilds it,
# so the database, the GDS and the reports are checked here and not made
# prerequisites. The folder is emptied first so that no file of an earlier
# hand-off enters the manifest.
handoff:
	@test -n "$(RUN)" || { echo "handoff: name the run, e.g. make handoff RUN=r13"; exit 1; }
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SIGNOFF)/report.json; do \
	  test -s $$input || { echo "handoff: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_RUN)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_RUN)
	$(call run_handoff,gds,cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds)
	$(call run_handoff,pads,$(OPENROAD) -python scripts/pad_tables.py $(HANDOFF_DB) $(HANDOFF_DIR) $(RUN))
	$(call run_handoff,bond_pads,klayout -zz -rd gds=$(HANDOFF_DIR)/$(DESIGN).gds \
	  -rd bonding_list=$(HANDOFF_DIR)/bonding_list.csv -r scripts/check_bond_pads.py)
	$(call run_handoff,ir,$(OPENROAD) -python scripts/ir_summary.py $(HANDOFF_DB) $(HANDOFF_GDS) \
	  $(HANDOFF_CONFIG) $(HANDOFF_SIGNOFF) $(HANDOFF_SHIFT) $(HANDOFF_DIR))
	$(call run_handoff,manifest,python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(DESIGN) $(RUN) $(HANDOFF_DB))
	@grep -h "^pads:\|^bond pads:\|^func \|^shift " $(HANDOFF_RUN)/pads.log $(HANDOFF_RUN)/bond_pads.log $(HANDOFF_RUN)/ir.log
	@cat $(HANDOFF_DIR)/manifest.rst

# the pad order and bonding list of the documents, from the same database
pad_tables:
	@test -n "$(RUN)" || { echo "pad_tables: name the run, e.g. make pad_tables RUN=r13"; exit 1; }
	@mkdir -p $(HANDOFF_RUN)/pad_tables
	$(call run_handoff,pad_tables,$(OPENROAD) -python scripts/pad_tables.py $(HANDOFF_DB) $(HANDOFF_RUN)/pad_tables $(RUN))
	cp $(HANDOFF_RUN)/pad_tables/pad_order.rst $(HANDOFF_RUN)/pad_tables/bonding_list.rst doc/

# the hand-off must refuse shift reports that lack a rail
handoff_bad:
	@rm -rf $(HANDOFF_DIR)_bad
	@mkdir -p $(HANDOFF_DIR)_bad/ir_shift
	@cp $(HANDOFF_SHIFT)/VDD.rpt $(HANDOFF_SHIFT)/VDD.voltage.csv $(HANDOFF_DIR)_bad/ir_shift/
	@if $(MAKE) --no-print-directory handoff RUN=bad HANDOFF_SHIFT=$(HANDOFF_DIR)_bad/ir_shift \
	  HANDOFF_DIR=$(HANDOFF_DIR)_bad/handoff > $(HANDOFF_DIR)_bad/handoff.log 2>&1; then \
	  echo "hand-off passed without the shift report of VSS"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_DIR)_bad/handoff.log
	@grep -q "^FAIL: $(HANDOFF_DIR)_bad/ir_shift/VSS.rpt: No such file or directory" $(HANDOFF_DIR)_bad/handoff.log
	@test ! -e $(HANDOFF_DIR)_bad/handoff/manifest.rst
