SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := cpt
BUILD := build/flow
DESIGN := design.json
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN) $(1) 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl constraints/cpt_func.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan place check-floorplan check-floorplan-cases clean FORCE
all: place check-floorplan

# A stage's stamp holds the hashes of its inputs and is rewritten only when they change, so a
# stage reruns on a change of content and never on a mere touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.stamp: $(RTL_FILES) constraints/cpt_func.sdc tools/synth.tcl FORCE
	$(call stamp,$(TOP) $(RTL_FILES) $(RTL_INCLUDES))
$(BUILD)/synth/synth.v: $(BUILD)/synth/synth.stamp
	RTL_INCLUDES="$(RTL_INCLUDES)" $(SYNTHESIZE) $@ $(TOP) $(RTL_FILES) 2>&1 | tee $(@D)/synth.log
	$(CELLS_BY_MODULE) $(@D)/synth.log $(TOP) | tee $(@D)/cells_by_module.txt

# floorplan, power grid and scan swap
floorplan: $(BUILD)/floorplan/floorplan.def
$(BUILD)/floorplan/floorplan.stamp: $(BUILD)/synth/synth.v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/floorplan.stamp
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# placement, scan stitching, repair
place: $(BUILD)/place/place.def $(BUILD)/place.png
$(BUILD)/place/place.stamp: $(BUILD)/floorplan/floorplan.def $(FLOW_COMMON) $(PLACE_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/place/place.def: $(BUILD)/place/place.stamp
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log
$(BUILD)/place.png: $(BUILD)/place/place.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# floorplan and scan targets on the placed layout, and the cases that must fail them
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --outline $(BUILD)/floorplan/outline.tcl --settings flow/settings.tcl --chains

check-floorplan: $(BUILD)/place/place.def
	$(CHECK_FLOORPLAN) --def $<

check-floorplan-cases: $(BUILD)/place/place.def
	@for case in tests/cases/floorplan_*.sed; do \
	  sed -f $$case $< > $(BUILD)/place/case.def; \
	  if $(CHECK_FLOORPLAN) --def $(BUILD)/place/case.def > $(BUILD)/place/case.log 2>&1; then \
	    echo "$$case: passed the floorplan check, but must fail it"; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep FAIL $(BUILD)/place/case.log; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

FORCE:
