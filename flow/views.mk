.PHONY: views

VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RUN := $(VIEWS_DIR)_run
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS)
VIEWS_TCL := flow/settings.tcl flow/views.tcl
VIEWS_RCX := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist capture shift
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEW_LIBS := $(addprefix $(VIEWS_DIR)/$(DESIGN)_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib)
VIEW_NETLISTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc)
LIB_HASHES := $(VIEW_LIBS:$(VIEWS_DIR)/$(DESIGN)_%.lib=$(VIEWS_RUN)/lib_%.sha256)
SDC_HASHES := $(VIEW_MODES:%=$(VIEWS_RUN)/sdc_%.sha256)

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS)

# final.odb is written by the finish stage together with final.gds
$(BUILD)/final.odb: $(BUILD)/final.gds ;

# Run one view session with its log in VIEWS_RUN. Its outputs are removed
# first and must all exist afterwards, because some commands only warn when
# they have nothing to write.
define run_view
	@mkdir -p $(VIEWS_DIR) $(VIEWS_RUN)
	@rm -f $(3)
	@echo "$(1): $(VIEWS_RUN)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_RUN)/$(1).log 2>&1; then \
	  for view in $(3); do \
	    test -s $$view || { echo "$(1): $$view was not written"; exit 1; }; \
	  done; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(VIEWS_RUN)/$(1).log; echo "$(1): failed"; exit 1; \
	fi
endef

# Every session hashes the database through database.sha256, so the large
# file is read once per make run.
$(VIEWS_RUN)/database.sha256: $(VIEWS_DB) FORCE
	$(call input_hash)
$(VIEWS_RUN)/gds.sha256: $(VIEWS_GDS) FORCE
	$(call input_hash)
$(VIEWS_RUN)/lef.sha256: $(VIEWS_RUN)/database.sha256 $(VIEWS_TCL) flow/views_lef.tcl FORCE
	$(call input_hash)
$(VIEWS_RUN)/netlist.sha256: $(VIEWS_RUN)/database.sha256 $(VIEWS_TCL) flow/views_netlist.tcl FORCE
	$(call input_hash)
$(VIEWS_RUN)/spef.sha256: $(VIEWS_RUN)/database.sha256 $(VIEWS_RCX) $(VIEWS_TCL) flow/views_spef.tcl FORCE
	$(call input_hash)
$(LIB_HASHES): $(VIEWS_RUN)/lib_%.sha256: $(VIEWS_RUN)/database.sha256 constraints/func.sdc constraints/lanternfish.sdc \
  $(VIEWS_TCL) flow/views_lib.tcl FORCE
	$(call input_hash,$*)
$(SDC_HASHES): $(VIEWS_RUN)/sdc_%.sha256: $(VIEWS_RUN)/database.sha256 constraints/%.sdc constraints/lanternfish.sdc \
  $(VIEWS_TCL) flow/views_sdc.tcl FORCE
	$(call input_hash,$*)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_RUN)/gds.sha256
	$(call run_view,gds,cp $(VIEWS_GDS) $@,$@)
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_RUN)/lef.sha256
	$(call run_view,lef,$(VIEWS_ENV) $(OPENROAD) flow/views_lef.tcl,$@)
$(VIEW_NETLISTS) &: $(VIEWS_RUN)/netlist.sha256
	$(call run_view,netlist,$(VIEWS_ENV) $(OPENROAD) flow/views_netlist.tcl,$(VIEW_NETLISTS))
$(VIEW_SPEFS) &: $(VIEWS_RUN)/spef.sha256
	$(call run_view,spef,$(VIEWS_ENV) $(OPENROAD) flow/views_spef.tcl,$(VIEW_SPEFS))

# Each corner and mode reads the extracted parasitics, so it reruns when
# they are written again.
$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_RUN)/lib_%.sha256 $(VIEW_SPEFS)
	$(call run_view,lib_$*,CORNER=$(firstword $(subst _, ,$*)) $(VIEWS_ENV) $(OPENROAD) flow/views_lib.tcl,$@)
$(VIEW_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_RUN)/sdc_%.sha256 $(VIEW_SPEFS)
	$(call run_view,sdc_$*,MODE=$* $(VIEWS_ENV) $(OPENROAD) flow/views_sdc.tcl,$@)
