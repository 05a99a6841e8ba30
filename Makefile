SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := cpt
BUILD := build/flow
# the metal fill stage, which starts from the flow's final database
FILL := build/fill
DESIGN := design.json
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN) $(1) 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl constraints/cpt_func.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_SCRIPTS := flow/place.tcl
CTS_SCRIPTS := flow/cts.tcl flow/scan_stitch.tcl flow/report.tcl $(LAYOUT_HOOKS)
SPARE_SCRIPTS := flow/spares.tcl flow/revision.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/report.tcl $(LAYOUT_HOOKS)
HOLD_SCRIPTS := flow/extract.tcl flow/route_hold.tcl flow/report.tcl flow/route_checks.tcl flow/route_timing.tcl \
  flow/shift_check.tcl flow/hold_timing.tcl constraints/cpt_shift.sdc $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts spares route gds views equivalence check-floorplan check-floorplan-cases check-flow check-flow-cases clean FORCE
all: place check-floorplan

# A stage's stamp holds the hashes of its inputs and is rewritten only when they change, so a
# stage reruns on a change of content and never on a mere touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the layout's RTL: a copy of the committed RTL with the lock rule of release 2.2 and the ID of the layout
# revision, made by patch, since the committed RTL and testbench stay as release 1.0 locked them
REVISION_PATCHES := eco/lock_rule.patch flow/revision.patch
REVISION_SOURCE := build/revision/src
REVISION_RTL := $(addprefix $(REVISION_SOURCE)/,$(RTL_FILES))

# synthesis
synth: $(BUILD)/synth/synth.v
$(REVISION_RTL): $(REVISION_SOURCE)/design.json ;
$(BUILD)/synth/synth.stamp: $(REVISION_RTL) constraints/cpt_func.sdc tools/synth.tcl FORCE
	$(call stamp,$(TOP) $(RTL_FILES) $(RTL_INCLUDES))
$(BUILD)/synth/synth.v: $(BUILD)/synth/synth.stamp
	RTL_INCLUDES="$(RTL_INCLUDES)" $(SYNTHESIZE) $@ $(TOP) $(REVISION_RTL) 2>&1 | tee $(@D)/synth.log
	$(CELLS_BY_MODULE) $(@D)/synth.log $(TOP) | tee $(@D)/cells_by_module.txt

# floorplan, power grid and scan swap
floorplan: $(BUILD)/floorplan/floorplan.def
$(BUILD)/floorplan/floorplan.stamp: $(BUILD)/synth/synth.v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/floorplan.stamp
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# placement and repair
place: $(BUILD)/place/place.def $(BUILD)/place.png
$(BUILD)/place/place.stamp: $(BUILD)/floorplan/floorplan.def $(FLOW_COMMON) $(PLACE_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/place/place.def: $(BUILD)/place/place.stamp
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log
$(BUILD)/place.png: $(BUILD)/place/place.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# unit gates at the clock root, clock trees with the SRAM clock lead, scan chains by clock leaf, timing
# repair at both corners
cts: $(BUILD)/cts/cts.def
$(BUILD)/cts/cts.stamp: $(BUILD)/place/place.def $(FLOW_COMMON) $(CTS_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/cts/cts.def: $(BUILD)/cts/cts.stamp
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

# layout revision and spare clusters, placed among the tree stage's cells
spares: $(BUILD)/spares/spares.def
$(BUILD)/spares/spares.stamp: $(BUILD)/cts/cts.def $(FLOW_COMMON) $(SPARE_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/spares/spares.def: $(BUILD)/spares/spares.stamp
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/spares.tcl 2>&1 | tee $(@D)/spares.log

# global and detailed routing
$(BUILD)/route/route.stamp: $(BUILD)/spares/spares.def $(FLOW_COMMON) $(ROUTE_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/route/route.def: $(BUILD)/route/route.stamp
	rm -f $(BUILD)/route/*.txt $(BUILD)/route/*.rpt
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/route.log

# hold on the sign-off's extraction of the detailed routes, the change routed, extracted again;
# final database, netlist and reports
route: $(BUILD)/final/final.def $(BUILD)/route.png
$(BUILD)/hold/hold.stamp: $(BUILD)/route/route.def $(FLOW_COMMON) $(HOLD_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/final/final.def: $(BUILD)/hold/hold.stamp
	@mkdir -p $(@D)
	LAYOUT_DEF=$(BUILD)/route/route.def PARASITICS=$(BUILD)/hold/route.spef $(EXTRACT) flow/extract.tcl 2>&1 | \
	  tee $(BUILD)/hold/extract_route.log
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/route_hold.tcl 2>&1 | tee $(BUILD)/hold/route_hold.log
	LAYOUT_DEF=$@ PARASITICS=$(BUILD)/route/final.spef $(EXTRACT) flow/extract.tcl 2>&1 | tee $(BUILD)/hold/extract_final.log
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/route_timing.tcl 2>&1 | tee $(BUILD)/route/route_timing.log
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/shift_check.tcl 2>&1 | tee $(BUILD)/route/shift_check.log
	for mode in func shift; do \
	  BUILD_DIR=$(BUILD) TIMING_MODE=$$mode $(LAYOUT) flow/hold_timing.tcl > $(BUILD)/hold/timing_$$mode.log 2>&1 || \
	    { tail -n 5 $(BUILD)/hold/timing_$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/hold/hold.txt
	{ cat $(BUILD)/cts/timing.txt; tail -q -n +2 $(addprefix $(BUILD)/route/,timing_global.txt timing_global_repaired.txt) \
	  $(addprefix $(BUILD)/hold/,timing_routed.txt timing_func.txt timing_shift.txt) \
	  $(addprefix $(BUILD)/route/,timing.txt timing_shift.txt); } > $(BUILD)/timing_by_stage.txt
$(BUILD)/route.png: $(BUILD)/final/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/route/picture.log 2>&1

# GDS of the routed layout, with the kit's cell and SRAM layouts
gds: $(BUILD)/final/final.gds
$(BUILD)/final/gds.stamp: $(BUILD)/final/final.def flow/stream.py FORCE
	$(call stamp)
$(BUILD)/final/final.gds: $(BUILD)/final/gds.stamp
	$(STREAM) -rd def_file=$(BUILD)/final/final.def -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(BUILD)/final/stream.log
	grep -q '^stream: wrote' $(BUILD)/final/stream.log

# hand-off views: abstract with the keep-out, timing models at both corners, netlist, parasitics, and
# constraints with every value resolved. $(1) is the layout's build folder, whose final/ and route/ hold the
# database and its parasitics, and $(2) the suffix of the targets
HANDOFF_MODES := func shift
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')
OUTLINE := $(BUILD)/floorplan/outline.tcl

define view_rules
views$(2): $(1)/views/cpt.lef $(1)/views/cpt_slow.lib $(1)/views/cpt_fast.lib $(1)/views/cpt.v $(1)/views/cpt.spef \
  $(HANDOFF_MODES:%=$(1)/views/cpt_%.sdc) $(1)/views/cpt_func_130.sdc
$(1)/views/views.stamp: $(1)/final/final.def $(1)/route/final.spef flow/views.tcl constraints/cpt_func.sdc FORCE
	$$(call stamp)
$(1)/views/cpt_%.lib: $(1)/views/views.stamp
	BUILD_DIR=$(1) VIEW_CORNER=$$* $$(LAYOUT) flow/views.tcl 2>&1 | tee $$(@D)/views_$$*.log
$(1)/views/cpt.lef: $(1)/views/cpt_slow.lib $(OUTLINE) scripts/mark_keepout.py scripts/abstract_pins.py
	python3 scripts/mark_keepout.py --outline $(OUTLINE) $$(@D)/cpt.abstract.lef > $$(@D)/cpt.keepout.lef
	python3 scripts/abstract_pins.py --tech-lef $(TECH_LEF) $(CLOCK_PORTS:%=--clock %) $$(@D)/cpt.keepout.lef > $$@
$(1)/views/cpt.v: $(1)/final/final.def
	@mkdir -p $$(@D)
	cp $(1)/final/final.v $$@
# the extraction writes the time of day on its *DATE line; the view carries a fixed one, so that a rebuild
# repeats it byte for byte
$(1)/views/cpt.spef: $(1)/route/final.spef
	@mkdir -p $$(@D)
	sed '1,10s/^\*DATE .*/*DATE "00:00:00 Thursday January 1, 1970"/' $(1)/route/final.spef > $$@
	grep -q '^\*DATE "00:00:00 Thursday January 1, 1970"' $$@

# port delays count from a register's clock: the one that the sign-off's SDC helper picks on the routed block
$(1)/views/arrivals_%.tcl: $(1)/views/views.stamp constraints/cpt_%.sdc flow/handoff_arrivals.tcl
	BUILD_DIR=$(1) HANDOFF_MODE=$$* $$(LAYOUT) flow/handoff_arrivals.tcl 2>&1 | tee $$(@D)/arrivals_$$*.log
.SECONDARY: $(HANDOFF_MODES:%=$(1)/views/arrivals_%.tcl)
# mode func at 130.944 MHz, from the same SDC with the core period set
$(1)/views/cpt_func_130.sdc: constraints/cpt_func.sdc $(1)/views/arrivals_func.tcl scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $$< $(1)/views/arrivals_func.tcl $$@ 7.6368
$(1)/views/cpt_%.sdc: constraints/cpt_%.sdc $(1)/views/arrivals_%.tcl scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $$< $(1)/views/arrivals_$$*.tcl $$@

# hand-off constraints: plain SDC, read without a message in a fresh timer session for each mode and
# corner, with the flow's worst slack; and the cases that must fail the check
check-handoff$(2): views$(2)
	python3 scripts/check_handoff.py --pending signoff/pending --netlist $(1)/views/cpt.v --spef $(1)/views/cpt.spef \
	  --flow $(1)/route --sdc-dir $(1)/views --out $(CHECKS)/handoff$(2)

check-handoff-cases$(2): views$(2)
	@for case in tests/cases/handoff_*.sed; do \
	  mkdir -p $(CHECKS)/handoff$(2)/case; \
	  for mode in $(HANDOFF_MODES) func_130; do sed -f $$$$case $(1)/views/cpt_$$$$mode.sdc > $(CHECKS)/handoff$(2)/case/cpt_$$$$mode.sdc; done; \
	  if python3 scripts/check_handoff.py --pending signoff/pending --netlist $(1)/views/cpt.v --spef $(1)/views/cpt.spef \
	      --flow $(1)/route --sdc-dir $(CHECKS)/handoff$(2)/case --out $(CHECKS)/handoff$(2)/case > $(CHECKS)/handoff$(2)/case.log 2>&1; then \
	    echo "$$$$case: passed the hand-off check, but must fail it"; exit 1; \
	  elif grep -q '^HANDOFF FAIL' $(CHECKS)/handoff$(2)/case.log; then \
	    echo "$$$$case: fails as it must"; grep '^FAIL' $(CHECKS)/handoff$(2)/case.log; \
	  else \
	    echo "$$$$case: the check did not run"; exit 1; \
	  fi; \
	done

# abstract against the netlist, the plan's pin edges and layers, the keep-out and the GDS; and the
# cases that must fail the check
check-abstract$(2): views$(2) $(1)/final/final.gds
	python3 scripts/check_abstract.py --netlist $(1)/views/cpt.v --def $(1)/final/final.def --gds $(1)/final/final.gds \
	  --outline $(OUTLINE) --settings flow/settings.tcl --design $(DESIGN) --tech-lef $(TECH_LEF) --lef $(1)/views/cpt.lef

check-abstract-cases$(2): views$(2) $(1)/final/final.gds
	@mkdir -p $(CHECKS)/abstract$(2)
	@for case in tests/cases/abstract_*.sed; do \
	  sed -f $$$$case $(1)/views/cpt.lef > $(CHECKS)/abstract$(2)/case.lef; \
	  if python3 scripts/check_abstract.py --netlist $(1)/views/cpt.v --def $(1)/final/final.def --gds $(1)/final/final.gds \
	      --outline $(OUTLINE) --settings flow/settings.tcl --design $(DESIGN) --tech-lef $(TECH_LEF) \
	      --lef $(CHECKS)/abstract$(2)/case.lef > $(CHECKS)/abstract$(2)/case.log 2>&1; then \
	    echo "$$$$case: passed the abstract check, but must fail it"; exit 1; \
	  elif grep -q '^ABSTRACT FAIL' $(CHECKS)/abstract$(2)/case.log; then \
	    echo "$$$$case: fails as it must"; grep '^FAIL' $(CHECKS)/abstract$(2)/case.log; \
	  else \
	    echo "$$$$case: the check did not run"; exit 1; \
	  fi; \
	done

# port timing of the two models against flat timing of the routed block, as a table
compare-models$(2): views$(2)
	@mkdir -p $(CHECKS)/models$(2)
	python3 scripts/compare_models.py --views $(1)/views --netlist $(1)/views/cpt.v --spef $(1)/views/cpt.spef \
	  --out $(CHECKS)/models$(2) > $(CHECKS)/models$(2)/table.rst
	cat $(CHECKS)/models$(2)/table.rst

.PHONY: views$(2) check-handoff$(2) check-handoff-cases$(2) check-abstract$(2) check-abstract-cases$(2) compare-models$(2)
endef

# floorplan, clock gate and scan targets on the layout with its clock tree and chains, and the cases
# that must fail them
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --outline $(BUILD)/floorplan/outline.tcl --settings flow/settings.tcl \
  --tree --chains

check-floorplan: $(BUILD)/cts/cts.def
	$(CHECK_FLOORPLAN) --def $<

check-floorplan-cases: $(BUILD)/cts/cts.def
	@for case in tests/cases/floorplan_*.sed; do \
	  sed -f $$case $< > $(BUILD)/cts/case.def; \
	  if $(CHECK_FLOORPLAN) --def $(BUILD)/cts/case.def > $(BUILD)/cts/case.log 2>&1; then \
	    echo "$$case: passed the floorplan check, but must fail it"; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep FAIL $(BUILD)/cts/case.log; \
	  fi; \
	done

# flow gates on the routed run, and the cases that must fail them
CHECK_FLOW = python3 scripts/check_flow.py --pending signoff/pending

check-flow: $(BUILD)/final/final.def
	$(CHECK_FLOW) --reports $(BUILD)/route

check-flow-cases:
	@mkdir -p $(BUILD)/route
	@for case in tests/cases/flow_*/; do \
	  if $(CHECK_FLOW) --reports $$case > $(BUILD)/route/case.log 2>&1; then \
	    echo "$$case: passed the flow check, but must fail it"; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep FAIL $(BUILD)/route/case.log; \
	  fi; \
	done

# the RTL and testbench with ID[7:0] at the layout revision that a layout ties in, a copy made by patch
# with its own design.json; the routed layout is proved and judged against it. $(1) is the patches, $(2) the
# copy's folder, $(3) the layout's build folder, $(4) the suffix of the targets and $(5) the netlist case
# that the proof must find different
define revision_rules
revision$(4)-source: $(2)/src/design.json
$(2)/src/design.json: $(1) $(RTL_FILES) tb/cpt_model_pkg.sv tb/cpt_tb.sv model/cpt_model.py $(DESIGN)
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r rtl tb model $(2)/src/
	for patch in $(1); do patch -d $(2)/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[2] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN) $(2)/src $$@

# the patched RTL synthesized, as a sign-off configuration on the patched copy takes it for its
# netlist comparison
revision$(4)-synth: $(2)/synth/synth.v
$(2)/synth/synth.v: $(2)/src/design.json tools/synth.tcl
	@mkdir -p $$(@D)
	$$(SYNTHESIZE) $$@ $(TOP) $(addprefix $(2)/src/,$(RTL_FILES)) 2>&1 | tee $$(@D)/synth.log

# the routed, scan-stitched netlist against the patched RTL
equivalence$(4): $(3)/equivalence/proved
$(3)/equivalence.stamp: $(3)/final/final.def $(2)/src/design.json tools/equivalence.sh tools/equivalence.yaml.in FORCE
	$$(call stamp)
$(3)/equivalence/proved: $(3)/equivalence.stamp
	$$(EQUIVALENCE) $(3)/final/final.v $(BUILD)/synth/stages $(3)/equivalence $(addprefix $(2)/src/,$(RTL_FILES)) 2>&1 | \
	  tee $(3)/equivalence.log
	touch $$@

# a netlist copy whose revision bit 0 takes the other tie of its pair must be found different (5 minutes on the
# 2.0 layout)
equivalence-case$(4): $(3)/final/final.def $(2)/src/design.json
	sed -f $(5) $(3)/final/final.v > $(3)/case.v
	! cmp -s $(3)/case.v $(3)/final/final.v
	$$(EQUIVALENCE) $(3)/case.v $(BUILD)/synth/stages $(3)/equivalence-case $(addprefix $(2)/src/,$(RTL_FILES)) \
	  > $(3)/equivalence-case.log 2>&1; status=$$$$?; tail -n 1 $(3)/equivalence-case.log; \
	  if [ $$$$status -eq 1 ]; then echo "$(notdir $(5)): fails as it must"; \
	  else echo "$(notdir $(5)): status $$$$status, no difference found"; exit 1; fi

.PHONY: revision$(4)-source revision$(4)-synth equivalence$(4) equivalence-case$(4)
endef

clean:
	rm -rf $(BUILD)

FORCE:

# own checks: control outputs after reset, scan shift through every chain, register-file report
CHECKS := build/checks
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: check-xreset check-xreset-cases check-scan check-scan-cases report-regfile

# four-state RTL simulation: no control output unknown after either reset; $(1) folder, $(2) RTL
XRESET = $(SIMULATE) $(1)/xreset.log xreset_tb -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(2) tests/xreset_tb.sv

check-xreset:
	$(call XRESET,$(CHECKS)/xreset,$(RTL_FILES))
	grep '^XRESET PASS' $(CHECKS)/xreset/xreset.log

check-xreset-cases:
	@for case in tests/cases/xreset_*.sed; do \
	  rm -rf $(CHECKS)/xreset/case; \
	  for file in $(RTL_FILES); do mkdir -p $(CHECKS)/xreset/case/$$(dirname $$file); sed -f $$case $$file > $(CHECKS)/xreset/case/$$file; done; \
	  if $(call XRESET,$(CHECKS)/xreset/case,$(addprefix $(CHECKS)/xreset/case/,$(RTL_FILES))) > /dev/null; then \
	    echo "$$case: passed the reset check, but must fail it"; exit 1; \
	  elif grep -q 'XRESET FAIL' $(CHECKS)/xreset/case/xreset.log; then \
	    echo "$$case: fails as it must"; grep -E 'XRESET FAIL| is [xz]$$' $(CHECKS)/xreset/case/xreset.log | tail -n 3; \
	  else \
	    echo "$$case: the simulation did not run"; exit 1; \
	  fi; \
	done

# scan shift on the routed netlist, or else on the one with the clock tree; chain lengths from the stitch report
SCAN_NETLIST := $(firstword $(wildcard $(BUILD)/final/final.v) $(CHECKS)/scan/cts.v)
SCAN = $(SIMULATE) $(1)/scan.log scan_tb -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan_tb.sv \
  $$(sed -nE 's/^scan chain ([0-9]+): .*, ([0-9]+) registers,.*/+chain\1=\2/p' $(BUILD)/cts/cts.log)

$(CHECKS)/scan/cts.v: $(BUILD)/cts/cts.def flow/netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(BUILD)/cts/cts.odb NETLIST=$@ $(LAYOUT) flow/netlist.tcl > $(@D)/netlist.log 2>&1

check-scan: $(SCAN_NETLIST)
	$(call SCAN,$(CHECKS)/scan,$<)
	grep '^SCAN PASS' $(CHECKS)/scan/scan.log

check-scan-cases: $(SCAN_NETLIST)
	@for case in tests/cases/scan_*.sed; do \
	  mkdir -p $(CHECKS)/scan/case; \
	  sed -f $$case $< > $(CHECKS)/scan/case/netlist.v; \
	  if $(call SCAN,$(CHECKS)/scan/case,$(CHECKS)/scan/case/netlist.v) > /dev/null; then \
	    echo "$$case: passed the scan check, but must fail it"; exit 1; \
	  elif grep -q 'SCAN FAIL' $(CHECKS)/scan/case/scan.log; then \
	    echo "$$case: fails as it must"; grep -E 'SCAN FAIL|^chain .* [1-9][0-9]* of' $(CHECKS)/scan/case/scan.log; \
	  else \
	    echo "$$case: the simulation did not run"; exit 1; \
	  fi; \
	done

# clock trees: insertion and skew at both corners, and the cells and wire that run free against those
# behind each gate, on the latest layout with a tree
CLOCK_TREE_DB := $(firstword $(wildcard $(BUILD)/final/final.odb) $(BUILD)/cts/cts.odb)

.PHONY: report-clock-tree
report-clock-tree: $(CLOCK_TREE_DB) flow/clock_tree_report.tcl
	@mkdir -p $(BUILD)/reports
	LAYOUT_DB=$< REPORT_SPEF=$(BUILD)/route/final.spef REPORT=$(BUILD)/reports/clock_tree.txt $(LAYOUT) \
	  flow/clock_tree_report.tcl > $(BUILD)/reports/clock_tree.log 2>&1 || { tail -n 5 $(BUILD)/reports/clock_tree.log; exit 1; }
	cat $(BUILD)/reports/clock_tree.txt

# register file: placed area and read-path slack at both corners, on the latest layout
REGFILE_DB := $(firstword $(wildcard $(BUILD)/final/final.odb $(BUILD)/cts/cts.odb) $(BUILD)/place/place.odb)

report-regfile: $(REGFILE_DB) flow/regfile.tcl
	@mkdir -p $(BUILD)/reports $(CHECKS)/regfile
	LAYOUT_DB=$< REPORT=$(BUILD)/reports/regfile.txt $(LAYOUT) flow/regfile.tcl > $(CHECKS)/regfile/regfile.log 2>&1
	cat $(BUILD)/reports/regfile.txt

# testbench in the team simulator, every run of design.json
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES = -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(RTL_FILES) tb/cpt_model_pkg.sv tb/cpt_tb.sv

bench:
	@status=0; for run in $(BENCH_RUNS); do \
	  $(SIMULATE) build/bench/sim/$$run.log cpt_tb $(BENCH_FILES) +test=$$run +period_ns=7.6368 > /dev/null; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' build/bench/sim/$$run.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$${result:-no result}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# peak bench: close and equal lag powers, each peak checked on the record frames; and the RTL cases that
# it must fail on. $(1) folder, $(2) RTL, $(3) run
PEAK_RUNS := margins ties
PEAK = $(SIMULATE) $(1)/$(3).log peak_tb -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(2) tb/cpt_model_pkg.sv \
  tests/peak_scenes_pkg.sv tests/peak_tb.sv +test=$(3) +period_ns=7.6368

.PHONY: peak-bench peak-bench-cases
peak-bench:
	@status=0; for run in $(PEAK_RUNS); do \
	  $(call PEAK,$(CHECKS)/peak,$(RTL_FILES),$$run) > /dev/null; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(CHECKS)/peak/$$run.log | tail -n 1); \
	  printf '%-8s %s\n' $$run "$${result:-no result}"; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(CHECKS)/peak/$$run.log; then status=1; fi; \
	done; exit $$status

peak-bench-cases:
	@for case in tests/cases/peak_*.sed; do \
	  rm -rf $(CHECKS)/peak/case; \
	  for file in $(RTL_FILES); do mkdir -p $(CHECKS)/peak/case/$$(dirname $$file); sed -f $$case $$file > $(CHECKS)/peak/case/$$file; done; \
	  if diff -rq rtl $(CHECKS)/peak/case/rtl > /dev/null; then echo "$$case: changes no line of the RTL"; exit 1; fi; \
	  failed=0; \
	  for run in $(PEAK_RUNS); do \
	    $(call PEAK,$(CHECKS)/peak/case,$(addprefix $(CHECKS)/peak/case/,$(RTL_FILES)),$$run) > /dev/null; \
	    if grep -q '^BENCH FAIL' $(CHECKS)/peak/case/$$run.log; then \
	      failed=1; echo "$$case: run $$run fails as it must"; grep '^BENCH FAIL' $(CHECKS)/peak/case/$$run.log | head -n 2; \
	    elif ! grep -q '^BENCH PASS' $(CHECKS)/peak/case/$$run.log; then \
	      echo "$$case: run $$run did not run"; exit 1; \
	    fi; \
	  done; \
	  [ $$failed = 1 ] || { echo "$$case: passed the peak bench, but must fail it"; exit 1; }; \
	done

# worst paths, clock arrivals, SRAM reads and register file of the signed-off layout, one corner
# and one mode to a session, on the sign-off run's own extraction at each corner; the layout, the
# parasitics and the report folder can be given on the command line
SIGNOFF_DIR := build/signoff/cpt147
REPORT_DB = $(FILL)/final/final.odb
REPORT_SPEF_slow = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
REPORT_SPEF_fast = $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
REPORT_CORNERS = slow fast
FINAL_REPORTS = $(FILL)/reports/final-unfilled

.PHONY: report-final report-final-fill
report-final: flow/final_report.tcl scripts/path_summary.py
	@mkdir -p $(FINAL_REPORTS)
	@rm -f $(FINAL_REPORTS)/*
	@for mode in func shift; do \
	  for corner in $(REPORT_CORNERS); do \
	    spef=$$([ $$corner = slow ] && echo $(REPORT_SPEF_slow) || echo $(REPORT_SPEF_fast)); \
	    LAYOUT_DB=$(REPORT_DB) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DIR=$(FINAL_REPORTS) \
	      $(if $(REPORT_CORE_PERIOD),REPORT_CORE_PERIOD=$(REPORT_CORE_PERIOD)) REPORT_SPEF=$$spef $(LAYOUT) flow/final_report.tcl > $(FINAL_REPORTS)/$${mode}_$$corner.log 2>&1 || \
	      { tail -n 5 $(FINAL_REPORTS)/$${mode}_$$corner.log; exit 1; }; \
	    cat $(FINAL_REPORTS)/$${mode}_$$corner.txt; \
	    python3 scripts/path_summary.py $(FINAL_REPORTS)/$${mode}_$${corner}_paths.rpt || exit 1; \
	  done; \
	done

# the same at 130.944 MHz, on the parasitics of the sign-off of signoff/cpt.toml
.PHONY: report-final-130
report-final-130:
	$(MAKE) report-final SIGNOFF_DIR=build/signoff/cpt REPORT_CORE_PERIOD=7.6368 FINAL_REPORTS=$(FILL)/reports/final-unfilled-130

# the filled layout three times at the speed grade: on the sign-off's extraction, which reads no fill; on the
# flow's extraction with the fill as grounded metal; and, for hold, on the mixed parasitics, whose clock nets have
# the fill and whose other nets have none
report-final-fill: $(FILL)/route/mixed_fast.spef
	$(MAKE) report-final
	$(MAKE) report-final REPORT_DB=$(FILL)/final/final.odb REPORT_SPEF_slow=$(FILL)/route/final_slow.spef \
	  REPORT_SPEF_fast=$(FILL)/route/final_fast.spef FINAL_REPORTS=$(FILL)/reports/final
	$(MAKE) report-final REPORT_DB=$(FILL)/final/final.odb REPORT_SPEF_fast=$(FILL)/route/mixed_fast.spef \
	  REPORT_CORNERS=fast FINAL_REPORTS=$(FILL)/reports/final-mixed


# hold at the fast corner by the kind of endpoint, on the sign-off's own extraction
.PHONY: report-hold
report-hold: flow/hold_classes.tcl
	@mkdir -p $(FILL)/reports
	LAYOUT_DB=$(FILL)/final/final.odb REPORT_SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef REPORT_SLACK_MAX=0.2 \
	  REPORT=$(FILL)/reports/hold_classes.txt $(LAYOUT) flow/hold_classes.tcl > $(FILL)/reports/hold_classes.log 2>&1
	cat $(FILL)/reports/hold_classes.txt

# power in windows of the bench runs, over back-to-back dumps, between dumps and over a power frame, on
# the filled layout at the speed grade (power147-*) and at 130.944 MHz (power-*) (doc/integration.rst, "Power");
# each window is a configuration of its own with its own output folder
POWER_WINDOWS := $(addprefix power-,busy idle frame)
POWER_WINDOWS_147 := $(addprefix power147-,busy idle frame)
.PHONY: power-windows $(POWER_WINDOWS) $(POWER_WINDOWS_147)
power-windows: $(POWER_WINDOWS_147) $(POWER_WINDOWS)
$(POWER_WINDOWS): power-%:
	signoff run signoff/cpt_power_$*.toml -j 4 --only bench,size,placement,slack,power,goals --out build/signoff-power-$* \
	  > build/signoff-power-$*.log 2>&1; status=$$?; tail -n 3 build/signoff-power-$*.log; exit $$status
$(POWER_WINDOWS_147): power147-%:
	signoff run signoff/cpt147_power_$*.toml -j 4 --only bench,size,placement,slack,power,goals --out build/signoff-power147-$* \
	  > build/signoff-power147-$*.log 2>&1; status=$$?; tail -n 3 build/signoff-power147-$*.log; exit $$status

# what CI runs on every landing
SIGNOFF_RUN = signoff run signoff/cpt147.toml -j 8

ci:
	$(MAKE) revision-source
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) lockstep lockstep-cases peak-bench peak-bench-cases lock-bench bridge-reset bridge-reset-cases
	$(MAKE) route check-flow check-flow-cases check-floorplan check-floorplan-cases
	$(SIGNOFF_RUN) --early $(BUILD)/place/place.def --out build/signoff-early
	$(MAKE) fill fill-timing equivalence equivalence-case
	$(MAKE) check-xreset check-xreset-cases check-scan check-scan-cases report-regfile report-clock-tree
	$(MAKE) check-handoff check-handoff-cases check-abstract check-abstract-cases check-pins check-pins-cases

# the abstract's pins against release 2.2's, which the chip's floorplan holds: names, directions, layers and
# shapes, and the size; and a copy with one pin moved, which must fail
PIN_REFERENCE := tests/cases/pins_release_2_2.tsv
.PHONY: check-pins check-pins-cases
check-pins: $(FILL)/views/cpt.lef
	python3 scripts/check_pins.py $< --reference $(PIN_REFERENCE)

check-pins-cases: $(FILL)/views/cpt.lef
	@mkdir -p $(CHECKS)/pins
	@for case in tests/cases/pins_*.sed; do \
	  sed -f $$case $< > $(CHECKS)/pins/case.lef; \
	  if cmp -s $< $(CHECKS)/pins/case.lef; then echo "$$case: changes nothing in the abstract"; exit 1; fi; \
	  if python3 scripts/check_pins.py $(CHECKS)/pins/case.lef --reference $(PIN_REFERENCE) > $(CHECKS)/pins/case.log 2>&1; then \
	    echo "$$case: passed the pin check, but must fail it"; exit 1; \
	  elif grep -q '^PINS FAIL' $(CHECKS)/pins/case.log; then \
	    echo "$$case: fails as it must"; grep '^FAIL' $(CHECKS)/pins/case.log; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# the testbench on the RTL copy, which must pass every run, and on the copy with the ID patch but without the lock
# rule's RTL line, which must fail on the lock bit alone
.PHONY: lock-bench
lock-bench: $(REVISION_PATCHES) tests/lock_bench.sh tests/lock_probe.sv
	tests/lock_bench.sh -o build/lock-bench

.PHONY: bench ci signoff

# lockstep of the working RTL against release 1.0's, renamed so that both elaborate in one simulation,
# on random protocol-legal traffic in several seeds; and the bad copies of the working RTL it must fail on.
# The reference takes the working bridge, because the answer to a transfer that meets a core reset changed
# on purpose in release 3.1 (tests/bridge_reset_tb.sv checks it).
LOCKSTEP := build/lockstep
LOCKSTEP_RELEASE := f93c193
LOCKSTEP_WORKING := rtl/cpt_bridge.sv
LOCKSTEP_SEEDS := 1 2 3 4 5 6 7 8
LOCKSTEP_RUN = $(SIMULATE) $(1)/seed$(2).log lockstep_tb -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(3) \
  $$(cat $(LOCKSTEP)/release/files.txt) tests/lockstep_tb.sv +seed=$(2)

.PHONY: lockstep lockstep-cases lockstep-release
lockstep-release:
	python3 tests/release_rtl.py --commit $(LOCKSTEP_RELEASE) $(addprefix --working ,$(LOCKSTEP_WORKING)) \
	  --prefix release1_ --out $(LOCKSTEP)/release

lockstep: lockstep-release
	@status=0; for seed in $(LOCKSTEP_SEEDS); do \
	  $(call LOCKSTEP_RUN,$(LOCKSTEP),$$seed,$(RTL_FILES)) > /dev/null; \
	  result=$$(grep -E '^LOCKSTEP (PASS|FAIL)' $(LOCKSTEP)/seed$$seed.log | tail -n 1); \
	  echo "seed $$seed: $${result:-no result}"; \
	  case "$$result" in "LOCKSTEP PASS"*) ;; *) status=1; grep '^MISMATCH' $(LOCKSTEP)/seed$$seed.log | head -n 4;; esac; \
	done; exit $$status

lockstep-cases: lockstep-release
	@for case in tests/cases/lockstep_*.sed; do \
	  rm -rf $(LOCKSTEP)/case; changed=0; \
	  for file in $(RTL_FILES); do \
	    mkdir -p $(LOCKSTEP)/case/$$(dirname $$file); sed -f $$case $$file > $(LOCKSTEP)/case/$$file; \
	    cmp -s $$file $(LOCKSTEP)/case/$$file || changed=1; \
	  done; \
	  if [ $$changed = 0 ]; then echo "$$case: changes nothing in the RTL"; exit 1; fi; \
	  $(call LOCKSTEP_RUN,$(LOCKSTEP)/case,1,$(addprefix $(LOCKSTEP)/case/,$(RTL_FILES))) > /dev/null; \
	  if grep -q '^LOCKSTEP PASS' $(LOCKSTEP)/case/seed1.log; then \
	    echo "$$case: passed the lockstep bench, but must fail it"; exit 1; \
	  elif grep -q '^LOCKSTEP FAIL' $(LOCKSTEP)/case/seed1.log; then \
	    echo "$$case: fails as it must"; grep -E '^(MISMATCH|LOCKSTEP FAIL)' $(LOCKSTEP)/case/seed1.log | head -n 4; \
	  else \
	    echo "$$case: the simulation did not run"; exit 1; \
	  fi; \
	done

# clock gates of the units and of the SRAM read registers, closed between dumps and open when their work
# arrives in the power run; the sign-off's own activity of its idle window (make power-idle) and a dump
# of the gates from the same run on the routed netlist
GATING := build/gating
GATING_NETLIST := $(FILL)/final/final.v
GATING_SIGNOFF := build/signoff-power147-idle
GATING_IDLE := 24520:30741
GATING_GATES := '*u_unit_gate*' '*u_read_gate*'
GATING_SIM = python3 tests/check_gating.py probe --netlist $(2) --vcd $(1)/power.vcd --out $(1)/probe.sv $(GATING_GATES) && \
  $(SIMULATE) $(1)/power.log gating_probe -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(filter %_pkg.sv,$(RTL_FILES)) \
  $(2) $(REVISION_SOURCE)/tb/cpt_model_pkg.sv $(REVISION_SOURCE)/tb/cpt_tb.sv $(1)/probe.sv +test=power +period_ns=6.7883 \
  > /dev/null && \
  { grep -q '^BENCH PASS' $(1)/power.log || { echo "GATING FAIL: the power run did not pass, see $(1)/power.log"; false; }; }
GATING_CHECK = python3 tests/check_gating.py check --netlist $(2) --vcd $(1)/power.vcd --idle $(GATING_IDLE)
GATING_ACTIVITY = --activity $(1) --report $(GATING_SIGNOFF)/report.json

.PHONY: gating gating-cases
gating: $(REVISION_SOURCE)/design.json
	@mkdir -p $(GATING)
	@$(call GATING_SIM,$(GATING),$(GATING_NETLIST))
	$(call GATING_CHECK,$(GATING),$(GATING_NETLIST)) $(call GATING_ACTIVITY,$(GATING_SIGNOFF)/activity/activity.tcl) \
	  $(GATING_GATES)

# netlist cases are simulated again; activity cases are read with the dump that make gating left
gating-cases: $(REVISION_SOURCE)/design.json
	@mkdir -p $(GATING)/case
	@for case in tests/cases/gating_netlist_*.sed; do \
	  sed -f $$case $(GATING_NETLIST) > $(GATING)/case/netlist.v; \
	  if cmp -s $(GATING_NETLIST) $(GATING)/case/netlist.v; then echo "$$case: changes nothing in the netlist"; exit 1; fi; \
	  if { $(call GATING_SIM,$(GATING)/case,$(GATING)/case/netlist.v) && \
	       $(call GATING_CHECK,$(GATING)/case,$(GATING)/case/netlist.v) $(GATING_GATES); } > $(GATING)/case/check.log 2>&1; then \
	    echo "$$case: passed the gating check, but must fail it"; exit 1; \
	  elif grep -q '^GATING FAIL' $(GATING)/case/check.log; then \
	    echo "$$case: fails as it must"; grep -E '^(FAIL|GATING FAIL)' $(GATING)/case/check.log; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done
	@for case in tests/cases/gating_activity_*.sed; do \
	  sed -f $$case $(GATING_SIGNOFF)/activity/activity.tcl > $(GATING)/case/activity.tcl; \
	  if cmp -s $(GATING_SIGNOFF)/activity/activity.tcl $(GATING)/case/activity.tcl; then \
	    echo "$$case: changes nothing in the activity"; exit 1; \
	  fi; \
	  if $(call GATING_CHECK,$(GATING),$(GATING_NETLIST)) $(call GATING_ACTIVITY,$(GATING)/case/activity.tcl) $(GATING_GATES) \
	      > $(GATING)/case/check.log 2>&1; then \
	    echo "$$case: passed the gating check, but must fail it"; exit 1; \
	  elif grep -q '^GATING FAIL' $(GATING)/case/check.log; then \
	    echo "$$case: fails as it must"; grep -E '^(FAIL|GATING FAIL)' $(GATING)/case/check.log; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# the block's own metal fill on the flow's routed database (doc/plan.rst, "Metal fill"); the stages keep the
# flow's folder names below $(FILL)
FILL_DRC = klayout -b -r flow/fill.drc
$(BUILD)/route/final.spef: $(BUILD)/final/final.def ;

.PHONY: fill fill-timing
fill: $(FILL)/final/final.gds $(FILL)/route/final.spef $(FILL)/fill.png $(FILL)/fill_close.png

# electrical ECO on the flow's routed database ahead of the fill: the drivers of nets that would break a slew or
# capacitance limit with twice their wire capacitance are sized up in place, their nets routed again; the result is
# extracted as the flow's final layout is, and timed in both modes (doc/plan.rst, "Metal fill")
FILL_ECO := $(FILL)/eco
$(FILL_ECO)/eco.stamp: $(BUILD)/final/final.def $(BUILD)/route/final.spef $(FLOW_COMMON) flow/fill_eco.tcl \
  flow/extract.tcl flow/route_timing.tcl flow/hold_timing.tcl flow/report.tcl FORCE
	$(call stamp)
$(FILL_ECO)/final/final.def: $(FILL_ECO)/eco.stamp
	@mkdir -p $(@D) $(FILL_ECO)/route $(FILL_ECO)/hold
	BUILD_DIR=$(BUILD) STAGE_DIR=$(FILL_ECO) $(LAYOUT) flow/fill_eco.tcl 2>&1 | tee $(FILL_ECO)/fill_eco.log
	grep -q '^fill eco: nets_rerouted' $(FILL_ECO)/fill_eco.log
	LAYOUT_DEF=$@ PARASITICS=$(FILL_ECO)/route/final.spef $(EXTRACT) flow/extract.tcl 2>&1 | tee $(FILL_ECO)/extract.log
	BUILD_DIR=$(FILL_ECO) $(LAYOUT) flow/route_timing.tcl > $(FILL_ECO)/route/route_timing.log 2>&1 || \
	  { tail -n 5 $(FILL_ECO)/route/route_timing.log; exit 1; }
	for mode in func shift; do \
	  BUILD_DIR=$(FILL_ECO) TIMING_MODE=$$mode $(LAYOUT) flow/hold_timing.tcl > $(FILL_ECO)/hold/timing_$$mode.log 2>&1 || \
	    { tail -n 5 $(FILL_ECO)/hold/timing_$$mode.log; exit 1; }; \
	done
	cat $(FILL_ECO)/final/fill_eco.txt $(FILL_ECO)/route/timing.txt $(FILL_ECO)/hold/timing_func.txt
$(FILL_ECO)/route/final.spef: $(FILL_ECO)/final/final.def ;

# the ECO's database as the fill's start, with the clock wires that the fill keeps its distance from; the nets
# that would still break a slew or capacitance limit with 40% more wire capacitance are listed too
$(FILL)/start/start.stamp: $(FILL_ECO)/final/final.def $(FLOW_COMMON) flow/fill_start.tcl flow/fill_guard.tcl FORCE
	$(call stamp)
$(FILL)/start/start.def: $(FILL)/start/start.stamp
	BUILD_DIR=$(FILL_ECO) STAGE_DIR=$(@D) $(LAYOUT) flow/fill_start.tcl 2>&1 | tee $(@D)/start.log
	BUILD_DIR=$(FILL_ECO) STAGE_DIR=$(@D) $(LAYOUT) flow/fill_guard.tcl 2>&1 | tee $(@D)/fill_guard.log
	grep -q '^fill guard: ' $(@D)/fill_guard.log
$(FILL)/start/start.gds: $(FILL)/start/start.def flow/stream.py
	$(STREAM) -rd def_file=$< -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(@D)/stream.log
	grep -q '^stream: wrote' $(@D)/stream.log

# fill drawn on the routed layout's GDS, with the clock wires that it keeps its distance from
$(FILL)/start/clock_shapes.txt $(FILL)/start/guard_shapes.txt: $(FILL)/start/start.def ;
$(FILL)/fill/fill.stamp: $(FILL)/start/start.gds $(FILL)/start/clock_shapes.txt $(FILL)/start/guard_shapes.txt \
  flow/fill.drc FORCE
	$(call stamp)
$(FILL)/fill/fill.txt: $(FILL)/fill/fill.stamp
	$(FILL_DRC) -rd input=$(FILL)/start/start.gds -rd clock_shapes=$(FILL)/start/clock_shapes.txt \
	  -rd guard_shapes=$(FILL)/start/guard_shapes.txt \
	  -rd outline=$(OUTLINE) -rd fill_shapes=$@ -rd threads=8 2>&1 | tee $(@D)/fill.log
	grep -q '^fill: wrote' $(@D)/fill.log

# the fill as the database's fill shapes, and the GDS streamed from that DEF
$(FILL)/final/final.def: $(FILL)/fill/fill.txt flow/fill_insert.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(FILL) $(LAYOUT) flow/fill_insert.tcl 2>&1 | tee $(@D)/fill_insert.log
$(FILL)/final/final.gds: $(FILL)/final/final.def flow/stream.py
	$(STREAM) -rd def_file=$< -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(@D)/stream.log
	grep -q '^stream: wrote' $(@D)/stream.log
$(FILL)/fill.png: $(FILL)/final/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FILL)/final/picture.log 2>&1
$(FILL)/fill_close.png: $(FILL)/final/final.gds flow/fill_picture.py
	$(STREAM) -rd gds_file=$< -rd picture_file=$@ -rd window=600,600 -r flow/fill_picture.py > $(FILL)/final/fill_picture.log 2>&1

# parasitics with the fill as grounded metal, and without it as the sign-off's extraction reads the layout;
# the flow's timing of both modes at both corners on the first
$(FILL)/route/final.spef: $(FILL)/final/final.def flow/extract.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< PARASITICS=$@ FILL_AS_GROUND=1 $(EXTRACT) flow/extract.tcl 2>&1 | tee $(@D)/extract.log
	grep -q 'fill shapes as ground' $(@D)/extract.log
$(FILL)/route/unfilled.spef: $(FILL)/final/final.def flow/extract.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< PARASITICS=$@ $(EXTRACT) flow/extract.tcl 2>&1 | tee $(@D)/extract_unfilled.log

$(FILL)/route/mixed_fast.spef: $(FILL)/route/final.spef $(FILL)/route/unfilled.spef scripts/mix_parasitics.py
	python3 scripts/mix_parasitics.py --base $(FILL)/route/unfilled_fast.spef --clock-from $(FILL)/route/final_fast.spef \
	  --clock-nets $(FILL)/start/clock_nets.txt --out $@

fill-timing: $(FILL)/route/final.spef $(FILL)/route/unfilled.spef
	@mkdir -p $(FILL)/hold
	BUILD_DIR=$(FILL) $(LAYOUT) flow/route_timing.tcl 2>&1 | tee $(FILL)/route/route_timing.log
	BUILD_DIR=$(FILL) CORE_PERIOD_NS=7.6368 TIMING_NAME=timing_130 $(LAYOUT) flow/route_timing.tcl 2>&1 | \
	  tee $(FILL)/route/route_timing_130.log
	BUILD_DIR=$(FILL) $(LAYOUT) flow/shift_check.tcl 2>&1 | tee $(FILL)/route/shift_check.log
	for mode in func shift; do \
	  BUILD_DIR=$(FILL) TIMING_MODE=$$mode $(LAYOUT) flow/hold_timing.tcl > $(FILL)/hold/timing_$$mode.log 2>&1 || \
	    { tail -n 5 $(FILL)/hold/timing_$$mode.log; exit 1; }; \
	done
	cat $(FILL)/route/timing.txt $(FILL)/route/timing_130.txt $(FILL)/route/timing_shift.txt $(FILL)/hold/timing_func.txt \
	  $(FILL)/hold/timing_shift.txt

# the endpoints within 0.3 ns of the speed grade's period at the slow corner, on the extraction with fill, one
# worst path each, sorted into classes by start and end unit (doc/plan.rst, "Speed grade")
GRADE_MARGIN := 0.3
.PHONY: grade-paths
grade-paths: $(FILL)/route/final.spef flow/grade_paths.tcl scripts/grade_classes.py
	@mkdir -p $(FILL)/reports
	LAYOUT_DB=$(FILL)/final/final.odb PARASITICS=$(FILL)/route/final_slow.spef SLACK_MAX=$(GRADE_MARGIN) \
	  REPORT=$(FILL)/reports/grade_paths.rpt $(LAYOUT) flow/grade_paths.tcl > $(FILL)/reports/grade_paths.log 2>&1 || \
	  { tail -n 5 $(FILL)/reports/grade_paths.log; exit 1; }
	python3 scripts/grade_classes.py $(FILL)/reports/grade_paths.rpt --tsv $(FILL)/reports/grade_paths.tsv | \
	  tee $(FILL)/reports/grade_classes.txt

# density of every 800 um window of the filled GDS at 64 offsets of the chip's window grid; the filled layers
# must meet the kit's window rules at all of them, and Activ, a base layer, is reported
.PHONY: density-sweep density-sweep-cases
density-sweep: $(FILL)/final/final.gds scripts/density_sweep.py
	@mkdir -p $(CHECKS)/density
	$(PYTHON_EXE) scripts/density_sweep.py $< --threads 8 --must-pass Metal1 Metal2 Metal3 Metal4 Metal5 | \
	  tee $(CHECKS)/density/sweep.txt

# the flow's unfilled GDS must fail it
density-sweep-cases: $(BUILD)/final/final.gds scripts/density_sweep.py
	@mkdir -p $(CHECKS)/density
	@if $(PYTHON_EXE) scripts/density_sweep.py $< --threads 8 --layers Metal2 --must-pass Metal2 > $(CHECKS)/density/case.txt 2>&1; then \
	  echo "unfilled GDS: passed the sweep, but must fail it"; exit 1; \
	elif grep -q '^SWEEP FAIL' $(CHECKS)/density/case.txt; then \
	  echo "unfilled GDS: fails as it must"; grep '^FAIL' $(CHECKS)/density/case.txt; \
	else \
	  echo "unfilled GDS: the sweep did not run"; exit 1; \
	fi

# power of the windows between dumps and over the dumps at the speed grade with the fill's parasitics, on the
# sign-off's own activity of each window, and with the sign-off's parasitics, which it must reproduce
POWER_FILL = LAYOUT_DEF=$(4)/final/final.def POWER_ACTIVITY=build/signoff-power147-$(1)/activity/activity.tcl \
  POWER_SPEF=$(2) POWER_REPORT=$(4)/reports/power/$(1)_$(3).txt $(EXTRACT) flow/power_fill.tcl \
  > $(4)/reports/power/$(1)_$(3).log 2>&1 || { tail -n 5 $(4)/reports/power/$(1)_$(3).log; exit 1; }
.PHONY: power-fill check-fill-timing check-fill-timing-cases
power-fill: $(FILL)/route/final.spef flow/power_fill.tcl
	@mkdir -p $(FILL)/reports/power
	for window in idle busy; do \
	  $(call POWER_FILL,$${window},$(FILL)/route/final.spef,fill,$(FILL)); \
	  $(call POWER_FILL,$${window},build/signoff-power147-$${window}/parasitics/typ_1p20V_25C.spef,signoff,$(FILL)); \
	done
	cat $(FILL)/reports/power/*.txt

# the filled layout's timing and power at the speed grade with fill against the targets and goals, which the
# sign-off judges without fill only; and the reports that it must fail on
CHECK_FILL_TIMING = python3 scripts/check_fill_timing.py --pending signoff/pending --config signoff/cpt147.toml \
  --windows idle=signoff/cpt147_power_idle.toml busy=signoff/cpt147_power_busy.toml

check-fill-timing:
	$(CHECK_FILL_TIMING) --reports $(FILL)/reports --timing $(FILL)/hold

check-fill-timing-cases:
	@for case in tests/cases/fill_timing_*.sed; do \
	  rm -rf $(CHECKS)/fill-timing/case; mkdir -p $(CHECKS)/fill-timing/case; \
	  cp -r $(FILL)/reports/final $(FILL)/reports/final-mixed $(FILL)/reports/power $(FILL)/hold/timing_func.txt \
	    $(FILL)/hold/timing_shift.txt $(CHECKS)/fill-timing/case/; \
	  find $(CHECKS)/fill-timing/case -name '*.txt' -exec sed -i -f $$case {} +; \
	  if $(CHECK_FILL_TIMING) --reports $(CHECKS)/fill-timing/case --timing $(CHECKS)/fill-timing/case \
	      > $(CHECKS)/fill-timing/case.log 2>&1; then \
	    echo "$$case: passed the fill timing check, but must fail it"; exit 1; \
	  elif grep -q '^FILL TIMING FAIL' $(CHECKS)/fill-timing/case.log; then \
	    echo "$$case: fails as it must"; grep '^FAIL' $(CHECKS)/fill-timing/case.log; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# the views and their checks of the filled layout
$(eval $(call view_rules,$(FILL),))

# the filled layout's RTL copy, its synthesis and its proof
$(eval $(call revision_rules,$(REVISION_PATCHES),build/revision,$(FILL),,tests/cases/revision_tie_swapped.sed))

# register-by-register proof of the filled layout's netlist, and its bad input
PAIRED_NETLIST := $(FILL)/final/final.v
PAIRED_SOURCE := $(REVISION_SOURCE)
PAIRED_STAGES := $(BUILD)/synth/stages
include mk/paired.mk

# AHB writes across a core reset pulse, and the bad inputs of that bench
include mk/bridge_reset.mk

# make signoff: the release rebuilt, checked and signed off at both grades
include mk/signoff.mk

# the spare cells of the latest release by cluster, free and used (doc/integration.rst, "Layout revision and spare
# cells"); runs/spares.tsv is this report of the latest release
.PHONY: spare-inventory
spare-inventory: $(FILL)/final/final.def flow/spare_inventory.tcl
	@mkdir -p $(FILL)/reports
	LAYOUT_DB=$(FILL)/final/final.odb REPORT=$(FILL)/reports/spares.tsv $(LAYOUT) flow/spare_inventory.tcl \
	  > $(FILL)/reports/spares.log 2>&1 || { tail -n 5 $(FILL)/reports/spares.log; exit 1; }
	grep '^spare inventory:' $(FILL)/reports/spares.log
