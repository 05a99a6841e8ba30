SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := cpt
BUILD := build/flow
# release 2.1's metal-only stage, which starts from the flow's final database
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
  $(HANDOFF_MODES:%=$(1)/views/cpt_%.sdc)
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
	  for mode in $(HANDOFF_MODES); do sed -f $$$$case $(1)/views/cpt_$$$$mode.sdc > $(CHECKS)/handoff$(2)/case/cpt_$$$$mode.sdc; done; \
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

REVISION_SOURCE := build/revision/src
REVISION_RTL := $(addprefix $(REVISION_SOURCE)/,$(RTL_FILES))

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
SIGNOFF_DIR := build/signoff/cpt
REPORT_DB = $(BUILD)/final/final.odb
REPORT_SPEF_slow = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
REPORT_SPEF_fast = $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
REPORT_CORNERS = slow fast
FINAL_REPORTS = $(BUILD)/reports/final

.PHONY: report-final report-final-2.1
report-final: flow/final_report.tcl scripts/path_summary.py
	@mkdir -p $(FINAL_REPORTS)
	@rm -f $(FINAL_REPORTS)/*
	@for mode in func shift; do \
	  for corner in $(REPORT_CORNERS); do \
	    spef=$$([ $$corner = slow ] && echo $(REPORT_SPEF_slow) || echo $(REPORT_SPEF_fast)); \
	    LAYOUT_DB=$(REPORT_DB) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DIR=$(FINAL_REPORTS) \
	      REPORT_SPEF=$$spef $(LAYOUT) flow/final_report.tcl > $(FINAL_REPORTS)/$${mode}_$$corner.log 2>&1 || \
	      { tail -n 5 $(FINAL_REPORTS)/$${mode}_$$corner.log; exit 1; }; \
	    cat $(FINAL_REPORTS)/$${mode}_$$corner.txt; \
	    python3 scripts/path_summary.py $(FINAL_REPORTS)/$${mode}_$${corner}_paths.rpt || exit 1; \
	  done; \
	done

# release 2.1 three times: on the sign-off's extraction, which reads no fill; on the flow's extraction with
# the fill as grounded metal; and, for hold, on the mixed parasitics, whose clock nets have the fill and whose
# other nets have none
report-final-2.1: $(FILL)/route/mixed_fast.spef
	$(MAKE) report-final REPORT_DB=$(FILL)/final/final.odb SIGNOFF_DIR=build/signoff/cpt_2_1 \
	  FINAL_REPORTS=$(FILL)/reports/final-unfilled
	$(MAKE) report-final REPORT_DB=$(FILL)/final/final.odb REPORT_SPEF_slow=$(FILL)/route/final_slow.spef \
	  REPORT_SPEF_fast=$(FILL)/route/final_fast.spef FINAL_REPORTS=$(FILL)/reports/final
	$(MAKE) report-final REPORT_DB=$(FILL)/final/final.odb REPORT_SPEF_fast=$(FILL)/route/mixed_fast.spef \
	  REPORT_CORNERS=fast FINAL_REPORTS=$(FILL)/reports/final-mixed


# hold at the fast corner by the kind of endpoint, on the sign-off's own extraction
.PHONY: report-hold
report-hold: flow/hold_classes.tcl
	@mkdir -p $(BUILD)/reports
	LAYOUT_DB=$(BUILD)/final/final.odb REPORT_SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef REPORT_SLACK_MAX=0.2 \
	  REPORT=$(BUILD)/reports/hold_classes.txt $(LAYOUT) flow/hold_classes.tcl > $(BUILD)/reports/hold_classes.log 2>&1
	cat $(BUILD)/reports/hold_classes.txt

# power in windows of the bench runs, over back-to-back dumps, between dumps and over a power frame, on
# the layout that the last make signoff built (doc/integration.rst, "Power"); each window is a
# configuration of its own with its own output folder, and make -j 3 runs three at a time
POWER_WINDOWS := $(addprefix power-,busy idle frame)
.PHONY: power-windows $(POWER_WINDOWS)
power-windows: $(POWER_WINDOWS)
$(POWER_WINDOWS): power-%:
	signoff run signoff/cpt_power_$*.toml -j 4 --only bench,size,placement,slack,power,goals --out build/signoff-power-$* > build/signoff-power-$*.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff-power-$*.log; exit $$status

# the same windows on release 2.1's layout, whose configurations read it as signoff/cpt_2_1.toml does
POWER_WINDOWS_2_1 := $(addprefix power-2.1-,busy idle frame)
.PHONY: power-windows-2.1 $(POWER_WINDOWS_2_1)
power-windows-2.1: $(POWER_WINDOWS_2_1)
$(POWER_WINDOWS_2_1): power-2.1-%:
	signoff run signoff/cpt_2_1_power_$*.toml -j 4 --only bench,size,placement,slack,power,goals --out build/signoff-2.1-power-$* \
	  > build/signoff-2.1-power-$*.log 2>&1; status=$$?; tail -n 3 build/signoff-2.1-power-$*.log; exit $$status

# what CI runs on every landing
SIGNOFF_RUN = signoff run signoff/cpt.toml -j 8

ci:
	$(MAKE) revision-source revision-2.1-source revision-2.2-source
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) lockstep lockstep-cases peak-bench peak-bench-cases eco-bench
	$(MAKE) route check-flow check-flow-cases check-floorplan check-floorplan-cases
	$(MAKE) fill eco eco-timing equivalence-2.2 equivalence-cases-2.2 eco-netlist-bench eco-netlist-bench-cases
	$(SIGNOFF_RUN) --early $(BUILD)/place/place.def --out build/signoff-early
	$(MAKE) check-xreset check-xreset-cases check-scan check-scan-cases report-regfile report-clock-tree
	$(MAKE) check-handoff-2.2 check-handoff-cases-2.2 check-abstract-2.2 check-abstract-cases-2.2

# releases 2.1 and 2.2 keep release 2.0's abstract: pins, openings, obstructions and size
.PHONY: check-abstract-unchanged
check-abstract-unchanged: views views-2.1 views-2.2
	cmp $(BUILD)/views/cpt.lef $(FILL)/views/cpt.lef && echo "abstract: release 2.1's cpt.lef equals release 2.0's"
	cmp $(BUILD)/views/cpt.lef $(ECO)/views/cpt.lef && echo "abstract: release 2.2's cpt.lef equals release 2.0's"

.PHONY: bench ci signoff

# lockstep of the working RTL against release 1.0's, renamed so that both elaborate in one simulation,
# on random protocol-legal traffic in several seeds; and the bad copies of the working RTL it must fail on
LOCKSTEP := build/lockstep
LOCKSTEP_RELEASE := f93c193
LOCKSTEP_SEEDS := 1 2 3 4 5 6 7 8
LOCKSTEP_RUN = $(SIMULATE) $(1)/seed$(2).log lockstep_tb -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(3) \
  $$(cat $(LOCKSTEP)/release/files.txt) tests/lockstep_tb.sv +seed=$(2)

.PHONY: lockstep lockstep-cases lockstep-release
lockstep-release:
	python3 tests/release_rtl.py --commit $(LOCKSTEP_RELEASE) --prefix release1_ --out $(LOCKSTEP)/release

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
GATING_NETLIST := $(BUILD)/final/final.v
GATING_SIGNOFF := build/signoff-power-idle
GATING_IDLE := 27300:34300
GATING_GATES := '*u_unit_gate*' '*u_read_gate*'
GATING_SIM = python3 tests/check_gating.py probe --netlist $(2) --vcd $(1)/power.vcd --out $(1)/probe.sv $(GATING_GATES) && \
  $(SIMULATE) $(1)/power.log gating_probe -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(filter %_pkg.sv,$(RTL_FILES)) \
  $(2) $(REVISION_SOURCE)/tb/cpt_model_pkg.sv $(REVISION_SOURCE)/tb/cpt_tb.sv $(1)/probe.sv +test=power +period_ns=7.6368 \
  > /dev/null && \
  { grep -q '^BENCH PASS' $(1)/power.log || { echo "GATING FAIL: the power run did not pass, see $(1)/power.log"; false; }; }
GATING_CHECK = python3 tests/check_gating.py check --netlist $(2) --vcd $(1)/power.vcd --idle $(GATING_IDLE)
GATING_ACTIVITY = --activity $(1) --report $(GATING_SIGNOFF)/report.json

.PHONY: gating gating-cases gating-2.1
gating-2.1:
	$(MAKE) gating GATING=build/gating-2.1 GATING_NETLIST=$(FILL)/final/final.v GATING_SIGNOFF=build/signoff-2.1-power-idle \
	  REVISION_SOURCE=build/revision-2.1/src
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

# release 2.1: release 2.0's routed database changed in metal only, with ID[7:0] at 0x04 and the block's
# own metal fill (doc/plan.rst, "Metal fill"); the stages keep the flow's folder names below $(FILL)
FILL_DRC = klayout -b -r flow/fill.drc
$(BUILD)/route/final.spef: $(BUILD)/final/final.def ;

.PHONY: fill fill-timing
fill: $(FILL)/final/final.gds $(FILL)/route/final.spef $(FILL)/fill.png $(FILL)/fill_close.png

# the three revision bits that change move to the other tie of their pairs, and their tie nets are routed again
# the nets that would break a slew or capacitance limit with half again their wire capacitance are listed too
$(FILL)/revision/revision.stamp: $(BUILD)/final/final.def $(FLOW_COMMON) flow/metal_revision.tcl flow/fill_guard.tcl \
  $(LAYOUT_HOOKS) FORCE
	$(call stamp)
$(FILL)/revision/revision.def: $(FILL)/revision/revision.stamp
	BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) $(LAYOUT) flow/metal_revision.tcl 2>&1 | tee $(@D)/revision.log
	BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) $(LAYOUT) flow/fill_guard.tcl 2>&1 | tee $(@D)/fill_guard.log
	grep -q '^fill guard: ' $(@D)/fill_guard.log
$(FILL)/revision/revision.gds: $(FILL)/revision/revision.def flow/stream.py
	$(STREAM) -rd def_file=$< -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(@D)/stream.log
	grep -q '^stream: wrote' $(@D)/stream.log

# fill drawn on the routed layout's GDS, with the clock wires that it keeps its distance from
$(FILL)/revision/clock_shapes.txt $(FILL)/revision/guard_shapes.txt: $(FILL)/revision/revision.def ;
$(FILL)/fill/fill.stamp: $(FILL)/revision/revision.gds $(FILL)/revision/clock_shapes.txt $(FILL)/revision/guard_shapes.txt \
  flow/fill.drc FORCE
	$(call stamp)
$(FILL)/fill/fill.txt: $(FILL)/fill/fill.stamp
	$(FILL_DRC) -rd input=$(FILL)/revision/revision.gds -rd clock_shapes=$(FILL)/revision/clock_shapes.txt \
	  -rd guard_shapes=$(FILL)/revision/guard_shapes.txt \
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
	  --clock-nets $(FILL)/revision/clock_nets.txt --out $@

fill-timing: $(FILL)/route/final.spef $(FILL)/route/unfilled.spef
	@mkdir -p $(FILL)/hold
	BUILD_DIR=$(FILL) $(LAYOUT) flow/route_timing.tcl 2>&1 | tee $(FILL)/route/route_timing.log
	BUILD_DIR=$(FILL) $(LAYOUT) flow/shift_check.tcl 2>&1 | tee $(FILL)/route/shift_check.log
	for mode in func shift; do \
	  BUILD_DIR=$(FILL) TIMING_MODE=$$mode $(LAYOUT) flow/hold_timing.tcl > $(FILL)/hold/timing_$$mode.log 2>&1 || \
	    { tail -n 5 $(FILL)/hold/timing_$$mode.log; exit 1; }; \
	done
	cat $(FILL)/route/timing.txt $(FILL)/route/timing_shift.txt $(FILL)/hold/timing_func.txt $(FILL)/hold/timing_shift.txt

# density of every 800 um window of the 2.1 GDS at 64 offsets of the chip's window grid; the filled layers
# must meet the kit's window rules at all of them, and Activ, a base layer, is reported
.PHONY: density-sweep density-sweep-cases
density-sweep: $(FILL)/final/final.gds scripts/density_sweep.py
	@mkdir -p $(CHECKS)/density
	$(PYTHON_EXE) scripts/density_sweep.py $< --threads 8 --must-pass Metal1 Metal2 Metal3 Metal4 Metal5 | \
	  tee $(CHECKS)/density/sweep.txt

# the unfilled 2.0 GDS must fail it
density-sweep-cases: $(BUILD)/final/final.gds scripts/density_sweep.py
	@mkdir -p $(CHECKS)/density
	@if $(PYTHON_EXE) scripts/density_sweep.py $< --threads 8 --layers Metal2 --must-pass Metal2 > $(CHECKS)/density/case.txt 2>&1; then \
	  echo "unfilled 2.0 GDS: passed the sweep, but must fail it"; exit 1; \
	elif grep -q '^SWEEP FAIL' $(CHECKS)/density/case.txt; then \
	  echo "unfilled 2.0 GDS: fails as it must"; grep '^FAIL' $(CHECKS)/density/case.txt; \
	else \
	  echo "unfilled 2.0 GDS: the sweep did not run"; exit 1; \
	fi

# power of the windows between dumps and over the dumps with the fill's parasitics, on the sign-off's own
# activity of each 2.1 window, and with the sign-off's parasitics, which it must reproduce
POWER_FILL = LAYOUT_DEF=$(4)/final/final.def POWER_ACTIVITY=build/signoff-$(5)-power-$(1)/activity/activity.tcl \
  POWER_SPEF=$(2) POWER_REPORT=$(4)/reports/power/$(1)_$(3).txt $(EXTRACT) flow/power_fill.tcl \
  > $(4)/reports/power/$(1)_$(3).log 2>&1 || { tail -n 5 $(4)/reports/power/$(1)_$(3).log; exit 1; }
.PHONY: power-fill check-fill-timing check-fill-timing-cases
power-fill: $(FILL)/route/final.spef flow/power_fill.tcl
	@mkdir -p $(FILL)/reports/power
	for window in idle busy; do \
	  $(call POWER_FILL,$${window},$(FILL)/route/final.spef,fill,$(FILL),2.1); \
	  $(call POWER_FILL,$${window},build/signoff-2.1-power-$${window}/parasitics/typ_1p20V_25C.spef,signoff,$(FILL),2.1); \
	done
	cat $(FILL)/reports/power/*.txt

# the 2.1 layout's timing and power with fill against the targets and goals, which the sign-off judges
# without fill only; and the reports that it must fail on
CHECK_FILL_TIMING = python3 scripts/check_fill_timing.py --pending signoff/pending --config signoff/cpt_2_1.toml \
  --windows idle=signoff/cpt_2_1_power_idle.toml busy=signoff/cpt_2_1_power_busy.toml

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

# the views and their checks of release 2.0 (the flow) and of release 2.1 (the metal-only stage)
$(eval $(call view_rules,$(BUILD),))
$(eval $(call view_rules,$(FILL),-2.1))

# release 2.0 (ID[7:0] 0x03, the flow) and release 2.1 (0x04, the metal-only stage)
$(eval $(call revision_rules,flow/revision.patch,build/revision,$(BUILD),,tests/cases/revision_tie_swapped.sed))
$(eval $(call revision_rules,flow/revision_2_1.patch,build/revision-2.1,$(FILL),-2.1,tests/cases/revision_2_1_tie_swapped.sed))

# release 2.2: release 2.1's routed and filled database changed in metal only, with the lock rule of
# doc/interface.rst made by two spare cells and ID[7:0] at 0x05 (doc/plan.rst, "Lock after a slip"); the stages
# keep the flow's folder names below $(ECO)
ECO := build/eco
ECO_PATCHES := eco/lock_rule.patch eco/revision_2_2.patch

.PHONY: eco eco-timing eco-masks
eco: $(ECO)/final/final.gds $(ECO)/route/final.spef $(ECO)/eco.png $(ECO)/eco_close.png $(ECO)/fill_report.txt

# the spare cells wired in, the revision tie moved and the nets that these touch routed again, with the fill
# taken out
$(ECO)/revision/revision.stamp: $(FILL)/final/final.def $(FLOW_COMMON) flow/lock_eco.tcl $(LAYOUT_HOOKS) FORCE
	$(call stamp)
$(ECO)/revision/revision.def: $(ECO)/revision/revision.stamp
	BUILD_DIR=$(FILL) STAGE_DIR=$(@D) GUARD_LOG=$(FILL)/revision/fill_guard.log $(LAYOUT) flow/lock_eco.tcl 2>&1 | \
	  tee $(@D)/eco.log
	grep -q '^lock eco: ID' $(@D)/eco.log
$(ECO)/revision/revision.gds: $(ECO)/revision/revision.def flow/stream.py
	$(STREAM) -rd def_file=$< -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(@D)/stream.log
	grep -q '^stream: wrote' $(@D)/stream.log

# release 2.1's fill kept wherever the metal of the layout and of the layers beside it is unchanged, and the
# fill of flow/fill.drc, drawn on the changed layout, taken where it changed
$(ECO)/revision/clock_shapes.txt $(ECO)/revision/guard_shapes.txt: $(ECO)/revision/revision.def ;
$(ECO)/fill/drawn.stamp: $(ECO)/revision/revision.gds $(ECO)/revision/clock_shapes.txt $(ECO)/revision/guard_shapes.txt \
  flow/fill.drc FORCE
	$(call stamp)
$(ECO)/fill/drawn.txt: $(ECO)/fill/drawn.stamp
	$(FILL_DRC) -rd input=$(ECO)/revision/revision.gds -rd clock_shapes=$(ECO)/revision/clock_shapes.txt \
	  -rd guard_shapes=$(ECO)/revision/guard_shapes.txt \
	  -rd outline=$(OUTLINE) -rd fill_shapes=$@ -rd threads=8 2>&1 | tee $(@D)/fill.log
	grep -q '^fill: wrote' $(@D)/fill.log
$(ECO)/fill/fill.txt: $(ECO)/fill/drawn.txt $(FILL)/fill/fill.txt $(FILL)/revision/revision.gds scripts/fill_patch.py
	$(PYTHON_EXE) scripts/fill_patch.py --start-layout $(FILL)/revision/revision.gds --start-fill $(FILL)/fill/fill.txt \
	  --layout $(ECO)/revision/revision.gds --fill $(ECO)/fill/drawn.txt --out $@ --report $(ECO)/fill_report.txt
$(ECO)/fill_report.txt: $(ECO)/fill/fill.txt ;

$(ECO)/final/final.def: $(ECO)/fill/fill.txt flow/fill_insert.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO) $(LAYOUT) flow/fill_insert.tcl 2>&1 | tee $(@D)/fill_insert.log
$(ECO)/final/final.gds: $(ECO)/final/final.def flow/stream.py
	$(STREAM) -rd def_file=$< -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(@D)/stream.log
	grep -q '^stream: wrote' $(@D)/stream.log

# the whole layout, and a close view of the changed cells and of the metal that differs from release 2.1
$(ECO)/eco.png: $(ECO)/final/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(ECO)/final/picture.log 2>&1
$(ECO)/eco_close.png: $(ECO)/final/final.gds $(FILL)/final/final.gds flow/eco_picture.py scripts/layout_difference.py
	$(STREAM) -rd gds_file=$< -rd start_gds=$(FILL)/final/final.gds -rd area_file=$(ECO)/revision/eco_area.txt \
	  -rd cells_file=$(ECO)/revision/eco_cells.txt -rd picture_file=$@ -r flow/eco_picture.py > $(ECO)/final/eco_picture.log 2>&1

# parasitics with the fill as grounded metal and without it, and the flow's timing on the first
$(ECO)/route/final.spef: $(ECO)/final/final.def flow/extract.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< PARASITICS=$@ FILL_AS_GROUND=1 $(EXTRACT) flow/extract.tcl 2>&1 | tee $(@D)/extract.log
	grep -q 'fill shapes as ground' $(@D)/extract.log
$(ECO)/route/unfilled.spef: $(ECO)/final/final.def flow/extract.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< PARASITICS=$@ $(EXTRACT) flow/extract.tcl 2>&1 | tee $(@D)/extract_unfilled.log
$(ECO)/route/mixed_fast.spef: $(ECO)/route/final.spef $(ECO)/route/unfilled.spef scripts/mix_parasitics.py
	python3 scripts/mix_parasitics.py --base $(ECO)/route/unfilled_fast.spef --clock-from $(ECO)/route/final_fast.spef \
	  --clock-nets $(ECO)/revision/clock_nets.txt --out $@

eco-timing: $(ECO)/route/final.spef $(ECO)/route/unfilled.spef
	@mkdir -p $(ECO)/hold
	BUILD_DIR=$(ECO) $(LAYOUT) flow/route_timing.tcl 2>&1 | tee $(ECO)/route/route_timing.log
	BUILD_DIR=$(ECO) $(LAYOUT) flow/shift_check.tcl 2>&1 | tee $(ECO)/route/shift_check.log
	for mode in func shift; do \
	  BUILD_DIR=$(ECO) TIMING_MODE=$$mode $(LAYOUT) flow/hold_timing.tcl > $(ECO)/hold/timing_$$mode.log 2>&1 || \
	    { tail -n 5 $(ECO)/hold/timing_$$mode.log; exit 1; }; \
	done
	cat $(ECO)/route/timing.txt $(ECO)/route/timing_shift.txt $(ECO)/hold/timing_func.txt $(ECO)/hold/timing_shift.txt

# the worst setup and hold through every net that the change routed again, both modes and corners, with fill
.PHONY: eco-paths
eco-paths: $(ECO)/route/final.spef flow/eco_paths.tcl
	@mkdir -p $(ECO)/reports
	for mode in func shift; do \
	  BUILD_DIR=$(ECO) TIMING_MODE=$$mode REPORT=$(ECO)/reports/eco_paths_$$mode.txt ECO_NETS="$$(grep -v '^revision_net_\|^spare_net_' \
	    $(ECO)/revision/eco_nets.txt | tr '\n' ' ')" $(LAYOUT) flow/eco_paths.tcl > $(ECO)/reports/eco_paths_$$mode.log 2>&1 || \
	    { tail -n 5 $(ECO)/reports/eco_paths_$$mode.log; exit 1; }; \
	  cat $(ECO)/reports/eco_paths_$$mode.txt; \
	done

# the masks that the change touches: each layer of the 2.2 GDS against release 2.1's; a base layer that differs fails
eco-masks: $(ECO)/final/final.gds $(FILL)/final/final.gds scripts/mask_compare.py
	@mkdir -p $(CHECKS)/masks
	$(PYTHON_EXE) scripts/mask_compare.py --start $(FILL)/final/final.gds --final $(ECO)/final/final.gds \
	  --metal-only | tee $(CHECKS)/masks/masks-2.2.txt

# a 2.2 GDS with one Activ rectangle more must fail the mask comparison, and fill drawn on release 2.1's layout in
# place of the changed one must fail the fill patch's own check, because its parts stand on the new wires
.PHONY: eco-masks-cases eco-fill-cases
eco-masks-cases: $(ECO)/final/final.gds tests/cases/masks_activ_added.py scripts/mask_compare.py
	@mkdir -p $(CHECKS)/masks
	$(PYTHON_EXE) tests/cases/masks_activ_added.py $< $(CHECKS)/masks/case.gds
	@if $(PYTHON_EXE) scripts/mask_compare.py --start $(FILL)/final/final.gds --final $(CHECKS)/masks/case.gds --metal-only \
	    > $(CHECKS)/masks/case.txt 2>&1; then \
	  echo "GDS with Activ added: passed the mask comparison, but must fail it"; exit 1; \
	elif grep -q '^MASKS FAIL' $(CHECKS)/masks/case.txt; then \
	  echo "GDS with Activ added: fails as it must"; grep '^MASKS FAIL' $(CHECKS)/masks/case.txt; \
	else \
	  echo "GDS with Activ added: the comparison did not run"; exit 1; \
	fi

eco-fill-cases: $(ECO)/fill/fill.txt
	@mkdir -p $(CHECKS)/eco-fill
	@if $(PYTHON_EXE) scripts/fill_patch.py --start-layout $(FILL)/revision/revision.gds --start-fill $(FILL)/fill/fill.txt \
	    --layout $(ECO)/revision/revision.gds --fill $(FILL)/fill/fill.txt --out $(CHECKS)/eco-fill/fill.txt \
	    --report $(CHECKS)/eco-fill/report.txt > $(CHECKS)/eco-fill/case.log 2>&1; then \
	  echo "2.1 fill as the changed layout's: passed the fill patch, but must fail it"; exit 1; \
	elif grep -q 'places near metal' $(CHECKS)/eco-fill/case.log; then \
	  echo "2.1 fill as the changed layout's: fails as it must"; grep 'fill patch:' $(CHECKS)/eco-fill/case.log; \
	else \
	  echo "2.1 fill as the changed layout's: the patch did not run"; exit 1; \
	fi

$(eval $(call view_rules,$(ECO),-2.2))
$(eval $(call revision_rules,$(ECO_PATCHES),build/revision-2.2,$(ECO),-2.2,tests/cases/revision_2_2_tie_swapped.sed))

# the testbench on the 2.2 copy, which must pass, and on the copy with the 2.2 ID but without the lock rule,
# which must fail on the lock bit alone
.PHONY: eco-bench
eco-bench: $(ECO_PATCHES) tests/eco_bench.sh tests/lock_probe.sv
	tests/eco_bench.sh -o build/eco-bench

# the proof must find release 2.1's routed netlist different from the 2.2 copy, which it does at the ID bit. The 2.2
# netlist with the spare o21ai's not held_enable and held_lock inputs exchanged (the sed swaps A1 and B1 of every
# spare o21ai, and only the used one has them on different nets) is the second bad input; the proof gave no verdict
# on it within its budget (exit 2, run eco2-1), so it stands apart as equivalence-case-gate-2.2, a listed miss, and
# the netlist bench (eco-netlist-bench) finds it. 2.1's netlist with bit 0 moved to 0x05 differs only after a slip,
# which takes two epochs of one channel, and held_lock exchanged with the slip term only for a disabled channel with
# a slip, which no state reached from reset holds; the proof gave no verdict on them either
ECO_EQUIVALENCE_CASES := release-2.1
.PHONY: equivalence-cases-2.2
equivalence-cases-2.2: $(ECO)/final/final.def $(FILL)/final/final.def build/revision-2.2/src/design.json
	@mkdir -p $(ECO)/equivalence-cases
	@for case in $(ECO_EQUIVALENCE_CASES); do \
	  if [ $$case = release-2.1 ]; then cp $(FILL)/final/final.v $(ECO)/equivalence-cases/case.v; \
	  else sed -f $$case $(ECO)/final/final.v > $(ECO)/equivalence-cases/case.v; fi; \
	  if cmp -s $(ECO)/equivalence-cases/case.v $(ECO)/final/final.v; then echo "$$case: changes nothing"; exit 1; fi; \
	  $(EQUIVALENCE) $(ECO)/equivalence-cases/case.v $(BUILD)/synth/stages $(ECO)/equivalence-cases/run \
	    $(addprefix build/revision-2.2/src/,$(RTL_FILES)) > $(ECO)/equivalence-cases/$$(basename $$case).log 2>&1; \
	  status=$$?; tail -n 1 $(ECO)/equivalence-cases/$$(basename $$case).log; \
	  if [ $$status -eq 1 ]; then echo "$$case: fails as it must"; \
	  else echo "$$case: status $$status, no difference found"; exit 1; fi; \
	done

.PHONY: equivalence-case-gate-2.2
equivalence-case-gate-2.2: $(ECO)/final/final.def build/revision-2.2/src/design.json
	$(MAKE) equivalence-cases-2.2 ECO_EQUIVALENCE_CASES=tests/cases/eco_gate_inputs_exchanged.sed

# the 2.2 bench on the routed 2.2 netlist in the runs that meet the lock rule, which must pass, and on the netlist
# with the spare o21ai's A1 and B1 exchanged, which must fail
ECO_NETLIST_RUNS := loop slip config
ECO_NETLIST_SIM = $(SIMULATE) $(1)/$(3).log cpt_tb -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(filter %_pkg.sv,$(RTL_FILES)) \
  $(2) build/revision-2.2/src/tb/cpt_model_pkg.sv build/revision-2.2/src/tb/cpt_tb.sv +test=$(3) +period_ns=7.6368

.PHONY: eco-netlist-bench eco-netlist-bench-cases
eco-netlist-bench: $(ECO)/final/final.def build/revision-2.2/src/design.json
	@status=0; for run in $(ECO_NETLIST_RUNS); do \
	  $(call ECO_NETLIST_SIM,$(CHECKS)/eco-netlist,$(ECO)/final/final.v,$$run) > /dev/null; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(CHECKS)/eco-netlist/$$run.log | tail -n 1); \
	  printf '%-8s %s\n' $$run "$${result:-no result}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

eco-netlist-bench-cases: $(ECO)/final/final.def build/revision-2.2/src/design.json
	@mkdir -p $(CHECKS)/eco-netlist/case
	@sed -f tests/cases/eco_gate_inputs_exchanged.sed $(ECO)/final/final.v > $(CHECKS)/eco-netlist/case/netlist.v
	@if cmp -s $(ECO)/final/final.v $(CHECKS)/eco-netlist/case/netlist.v; then echo "the case changes nothing"; exit 1; fi
	@failed=0; for run in $(ECO_NETLIST_RUNS); do \
	  $(call ECO_NETLIST_SIM,$(CHECKS)/eco-netlist/case,$(CHECKS)/eco-netlist/case/netlist.v,$$run) > /dev/null; \
	  if grep -q '^BENCH FAIL' $(CHECKS)/eco-netlist/case/$$run.log; then \
	    failed=1; echo "o21ai inputs exchanged: run $$run fails as it must"; grep '^BENCH FAIL' $(CHECKS)/eco-netlist/case/$$run.log | head -n 2; \
	  elif ! grep -q '^BENCH PASS' $(CHECKS)/eco-netlist/case/$$run.log; then \
	    echo "o21ai inputs exchanged: run $$run did not run"; exit 1; \
	  fi; \
	done; \
	[ $$failed = 1 ] || { echo "o21ai inputs exchanged: passed the netlist bench, but must fail it"; exit 1; }

report-final-2.2: $(ECO)/route/mixed_fast.spef
	$(MAKE) report-final REPORT_DB=$(ECO)/final/final.odb SIGNOFF_DIR=build/signoff/cpt_2_2 \
	  FINAL_REPORTS=$(ECO)/reports/final-unfilled
	$(MAKE) report-final REPORT_DB=$(ECO)/final/final.odb REPORT_SPEF_slow=$(ECO)/route/final_slow.spef \
	  REPORT_SPEF_fast=$(ECO)/route/final_fast.spef FINAL_REPORTS=$(ECO)/reports/final
	$(MAKE) report-final REPORT_DB=$(ECO)/final/final.odb REPORT_SPEF_fast=$(ECO)/route/mixed_fast.spef \
	  REPORT_CORNERS=fast FINAL_REPORTS=$(ECO)/reports/final-mixed

POWER_WINDOWS_2_2 := $(addprefix power-2.2-,busy idle frame)
.PHONY: report-final-2.2 power-windows-2.2 $(POWER_WINDOWS_2_2) gating-2.2 power-fill-2.2 check-fill-timing-2.2 density-sweep-2.2
power-windows-2.2: $(POWER_WINDOWS_2_2)
$(POWER_WINDOWS_2_2): power-2.2-%:
	signoff run signoff/cpt_2_2_power_$*.toml -j 4 --only bench,size,placement,slack,power,goals --out build/signoff-2.2-power-$* \
	  > build/signoff-2.2-power-$*.log 2>&1; status=$$?; tail -n 3 build/signoff-2.2-power-$*.log; exit $$status

gating-2.2:
	$(MAKE) gating GATING=build/gating-2.2 GATING_NETLIST=$(ECO)/final/final.v GATING_SIGNOFF=build/signoff-2.2-power-idle \
	  REVISION_SOURCE=build/revision-2.2/src

power-fill-2.2: $(ECO)/route/final.spef flow/power_fill.tcl
	@mkdir -p $(ECO)/reports/power
	for window in idle busy; do \
	  $(call POWER_FILL,$${window},$(ECO)/route/final.spef,fill,$(ECO),2.2); \
	  $(call POWER_FILL,$${window},build/signoff-2.2-power-$${window}/parasitics/typ_1p20V_25C.spef,signoff,$(ECO),2.2); \
	done
	cat $(ECO)/reports/power/*.txt

check-fill-timing-2.2:
	python3 scripts/check_fill_timing.py --pending signoff/pending --config signoff/cpt_2_2.toml \
	  --windows idle=signoff/cpt_2_2_power_idle.toml busy=signoff/cpt_2_2_power_busy.toml \
	  --reports $(ECO)/reports --timing $(ECO)/hold

density-sweep-2.2: $(ECO)/final/final.gds scripts/density_sweep.py
	@mkdir -p $(CHECKS)/density
	$(PYTHON_EXE) scripts/density_sweep.py $< --threads 8 --must-pass Metal1 Metal2 Metal3 Metal4 Metal5 | \
	  tee $(CHECKS)/density/sweep-2.2.txt

# make signoff: every release rebuilt, checked and signed off
include mk/signoff.mk

# the spare cells of the latest release by cluster, free and used (doc/integration.rst, "Layout revision and spare
# cells"); runs/spares.tsv is this report of release 2.2
.PHONY: spare-inventory
spare-inventory: $(ECO)/final/final.def flow/spare_inventory.tcl
	@mkdir -p $(ECO)/reports
	LAYOUT_DB=$(ECO)/final/final.odb REPORT=$(ECO)/reports/spares.tsv $(LAYOUT) flow/spare_inventory.tcl \
	  > $(ECO)/reports/spares.log 2>&1 || { tail -n 5 $(ECO)/reports/spares.log; exit 1; }
	grep '^spare inventory:' $(ECO)/reports/spares.log
