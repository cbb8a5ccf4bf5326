# Release 1.1: the LOCK_LOST alert as a functional ECO on release 1.0's final
# database. The 1.0 sources stay as they are; the patches in eco/lock_lost
# are applied to a copy.
.PHONY: eco_source eco_synth eco_lock_lost
ECO_BUILD := build/eco_lock_lost
ECO_PATCHES := $(sort $(wildcard eco/lock_lost/*.patch))
ECO_COPIED := rtl tb doc model scripts design.json
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/* doc/*.rst model/*.py scripts/*) design.json

$(ECO_BUILD)/source.sha256: $(ECO_SOURCE_INPUTS) FORCE
	$(call input_hash)

# the patched copy, and its design.json with paths from the project's root
$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.sha256
	@rm -rf $(ECO_BUILD)/src
	@mkdir -p $(ECO_BUILD)/src
	@cp -r $(ECO_COPIED) $(ECO_BUILD)/src/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco source: $$patch"; patch -s -p1 -d $(ECO_BUILD)/src < $$patch || exit 1; \
	done
	@python3 scripts/eco_design_json.py $(ECO_BUILD)/src > $@

eco_source: $(ECO_BUILD)/design.json

# The patched RTL's netlist, from the 1.0 synthesis script. It runs inside
# the copy with the same relative file names as the 1.0 synthesis, because
# Yosys names its cells after the source path, and the order of those names
# changes what abc makes of the modules that the patch leaves alone.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The netlist follows the copy's RTL alone, so that a change of documents,
# bench or scripts in the copy leaves it and the ECO in place.
ECO_RTL_COPY := $(addprefix $(ECO_BUILD)/src/,$(RTL_FILES))
$(ECO_RTL_COPY): $(ECO_BUILD)/design.json ;
$(ECO_BUILD)/synth.sha256: $(ECO_RTL_COPY) flow/settings.tcl flow/synth.tcl FORCE
	$(call input_hash,$(ECO_RTL_FILES))
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha256
	@echo "eco synth: $(ECO_BUILD)/synth.log"
	@ln -sfn $(CURDIR)/flow $(ECO_BUILD)/src/flow
	@cd $(ECO_BUILD)/src && RTL_FILES="$(ECO_RTL_FILES)" BUILD_DIR=$(CURDIR)/$(ECO_BUILD) THREADS=$(THREADS) \
	  yosys -c flow/synth.tcl > $(CURDIR)/$(ECO_BUILD)/synth.log 2>&1 || { tail -n 30 $(CURDIR)/$(ECO_BUILD)/synth.log; exit 1; }

eco_synth: $(ECO_BUILD)/synth.v

# The ECO on the 1.0 final database: the cones of the changed registers,
# then repair on extracted parasitics, one session a mode, and the finish
# without the 1.0 port drawing, which the start already has. The func round
# also times the new scan links, and a round costs a detailed route of the
# whole die, so func alone is run.
ECO_REPAIR_STEPS ?= func
ECO_INPUTS := $(BUILD)/final.odb $(BUILD)/synth.v $(BUILD)/chains.txt $(ECO_BUILD)/synth.v \
  $(SDC) $(wildcard constraints/*.sdc) flow/settings.tcl flow/corners.tcl flow/scan.tcl flow/extract.tcl \
  flow/eco_cones.py flow/eco_ports.tcl flow/eco_lock_lost.tcl flow/eco_lock_lost_repair.tcl
ECO_FINISH_INPUTS := $(ECO_BUILD)/eco.odb flow/settings.tcl flow/corners.tcl flow/extract.tcl flow/split_nets.py \
  flow/eco_ports.tcl flow/eco_lock_lost_finish.tcl flow/finish_gds.py $(wildcard flow/fill_*.py)
ECO_ENV := BUILD_DIR=$(ECO_BUILD) OUT_DIR=$(ECO_BUILD) THREADS=$(THREADS) SDC=$(SDC)

$(ECO_BUILD)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call input_hash,$(ECO_REPAIR_STEPS))
$(ECO_BUILD)/eco_finish.sha256: $(ECO_FINISH_INPUTS) FORCE
	$(call input_hash)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sha256
	@echo "eco_lock_lost: $(ECO_BUILD)/eco.log"
	@start=$$(date +%s); \
	{ python3 flow/eco_cones.py $(BUILD)/synth.v $(ECO_BUILD)/synth.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib eco_lock_lost_ \
	    > $(ECO_BUILD)/patch.tcl && \
	  START=$(BUILD)/final.odb PATCH=$(ECO_BUILD)/patch.tcl CHAINS=$(BUILD)/chains.txt OUT=$(ECO_BUILD)/eco_patch.odb \
	    $(ECO_ENV) $(OPENROAD) flow/eco_lock_lost.tcl && \
	  in=$(ECO_BUILD)/eco_patch.odb && cells=$(ECO_BUILD)/eco_patch_cells.txt && \
	  for step in $(ECO_REPAIR_STEPS); do \
	    echo "eco_lock_lost $$step: $(ECO_BUILD)/eco_$$step.odb"; \
	    DB=$$in SPEF=$${in%.odb}.spef $(ECO_ENV) $(OPENROAD) flow/extract.tcl && \
	    MODE=$$step IN=$$in SPEF=$${in%.odb}.spef NEW_CELLS=$$cells PATCH=$(ECO_BUILD)/patch.tcl OUT=$(ECO_BUILD)/eco_$$step.odb $(ECO_ENV) \
	      $(OPENROAD) flow/eco_lock_lost_repair.tcl || exit 1; \
	    in=$(ECO_BUILD)/eco_$$step.odb; cells=$(ECO_BUILD)/eco_$${step}_cells.txt; \
	  done && cp $$in $(ECO_BUILD)/eco.odb; } > $(ECO_BUILD)/eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/eco.log; exit 1; }; \
	echo "eco_lock_lost: done in $$(( $$(date +%s) - start )) s"

# nets that the extractor splits are routed again, as in the 1.0 finish
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/eco_finish.sha256
	@echo "eco_lock_lost finish: $(ECO_BUILD)/finish.log"
	@start=$$(date +%s); \
	{ DB=$(ECO_BUILD)/eco.odb SPEF=$(ECO_BUILD)/eco.spef $(ECO_ENV) $(OPENROAD) flow/extract.tcl && \
	  python3 flow/split_nets.py $(ECO_BUILD)/eco.spef > $(ECO_BUILD)/eco_split_nets.txt && \
	  SPLIT_NETS=$(ECO_BUILD)/eco_split_nets.txt $(ECO_ENV) $(OPENROAD) flow/eco_lock_lost_finish.tcl && \
	  DB=$(ECO_BUILD)/final.odb SPEF=$(ECO_BUILD)/final.spef $(ECO_ENV) $(OPENROAD) flow/extract.tcl && \
	  python3 flow/split_nets.py $(ECO_BUILD)/final.spef > $(ECO_BUILD)/final_split_nets.txt && \
	  { test ! -s $(ECO_BUILD)/final_split_nets.txt || { echo "finish: nets still split:"; \
	    cat $(ECO_BUILD)/final_split_nets.txt; false; }; }; } > $(ECO_BUILD)/finish.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/finish.log; exit 1; }; \
	echo "eco_lock_lost finish: done in $$(( $$(date +%s) - start )) s"
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/chains.txt: $(ECO_BUILD)/final.gds ;

eco_lock_lost: $(ECO_BUILD)/final.gds

# The kit's DRC with its extra rules on the release 1.1 GDS, outside
# make signoff since it takes over an hour: the ECO's configuration with
# that one setting changed.
.PHONY: eco_drc_extra
eco_drc_extra: $(ECO_BUILD)/final.gds
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/lanternfish_eco_lock_lost.toml \
	  > $(ECO_BUILD)/lanternfish_eco_lock_lost_drc_extra.toml
	@diff signoff/lanternfish_eco_lock_lost.toml $(ECO_BUILD)/lanternfish_eco_lock_lost_drc_extra.toml \
	  | grep -c '^>' | grep -qx 1 || { echo "eco_drc_extra: the variant must differ in extra_rules alone"; exit 1; }
	signoff run $(ECO_BUILD)/lanternfish_eco_lock_lost_drc_extra.toml --only drc -j $(THREADS) \
	  --out build/signoff/lanternfish_eco_lock_lost_drc_extra

# the picture of the new cells in runs/
.PHONY: eco_image
eco_image: $(ECO_BUILD)/final.gds
	BOXES=$(ECO_BUILD)/image_boxes.txt $(ECO_ENV) $(OPENROAD) flow/image_eco.tcl > $(ECO_BUILD)/image.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/image.log; exit 1; }
	klayout -zz -rd boxes=$(ECO_BUILD)/image_boxes.txt -rd picture=runs/eco_lock_lost.png -r flow/image_eco.py
