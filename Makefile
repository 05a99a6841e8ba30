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
# constraints with every value resolved
VIEWS := $(BUILD)/views
HANDOFF_MODES := func shift
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')

views: $(VIEWS)/cpt.lef $(VIEWS)/cpt_slow.lib $(VIEWS)/cpt_fast.lib $(VIEWS)/cpt.v $(VIEWS)/cpt.spef \
  $(HANDOFF_MODES:%=$(VIEWS)/cpt_%.sdc)
$(VIEWS)/views.stamp: $(BUILD)/final/final.def flow/views.tcl constraints/cpt_func.sdc FORCE
	$(call stamp)
$(VIEWS)/cpt_%.lib: $(VIEWS)/views.stamp
	BUILD_DIR=$(BUILD) VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(@D)/views_$*.log
$(VIEWS)/cpt.lef: $(VIEWS)/cpt_slow.lib $(BUILD)/floorplan/outline.tcl scripts/mark_keepout.py scripts/abstract_pins.py
	python3 scripts/mark_keepout.py --outline $(BUILD)/floorplan/outline.tcl $(@D)/cpt.abstract.lef > $(@D)/cpt.keepout.lef
	python3 scripts/abstract_pins.py --tech-lef $(TECH_LEF) $(CLOCK_PORTS:%=--clock %) $(@D)/cpt.keepout.lef > $@
$(VIEWS)/cpt.v: $(BUILD)/final/final.def
	@mkdir -p $(@D)
	cp $(BUILD)/final/final.v $@
$(VIEWS)/cpt.spef: $(BUILD)/final/final.def
	@mkdir -p $(@D)
	cp $(BUILD)/route/final.spef $@

# port delays count from a register's clock: the one that the sign-off's SDC helper picks on the routed block
$(VIEWS)/arrivals_%.tcl: $(VIEWS)/views.stamp constraints/cpt_%.sdc flow/handoff_arrivals.tcl
	BUILD_DIR=$(BUILD) HANDOFF_MODE=$* $(LAYOUT) flow/handoff_arrivals.tcl 2>&1 | tee $(@D)/arrivals_$*.log
.SECONDARY: $(HANDOFF_MODES:%=$(VIEWS)/arrivals_%.tcl)
$(VIEWS)/cpt_%.sdc: constraints/cpt_%.sdc $(VIEWS)/arrivals_%.tcl scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $< $(VIEWS)/arrivals_$*.tcl $@

# hand-off constraints: plain SDC, read without a message in a fresh timer session for each mode and
# corner, with the flow's worst slack; and the cases that must fail the check
CHECK_HANDOFF = python3 scripts/check_handoff.py --pending signoff/pending --netlist $(VIEWS)/cpt.v --spef $(VIEWS)/cpt.spef --flow $(BUILD)/route

check-handoff: views
	$(CHECK_HANDOFF) --sdc-dir $(VIEWS) --out $(CHECKS)/handoff

check-handoff-cases: views
	@for case in tests/cases/handoff_*.sed; do \
	  mkdir -p $(CHECKS)/handoff/case; \
	  for mode in $(HANDOFF_MODES); do sed -f $$case $(VIEWS)/cpt_$$mode.sdc > $(CHECKS)/handoff/case/cpt_$$mode.sdc; done; \
	  if $(CHECK_HANDOFF) --sdc-dir $(CHECKS)/handoff/case --out $(CHECKS)/handoff/case > $(CHECKS)/handoff/case.log 2>&1; then \
	    echo "$$case: passed the hand-off check, but must fail it"; exit 1; \
	  elif grep -q '^HANDOFF FAIL' $(CHECKS)/handoff/case.log; then \
	    echo "$$case: fails as it must"; grep '^FAIL' $(CHECKS)/handoff/case.log; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# abstract against the netlist, the plan's pin edges and layers, the keep-out and the GDS; and the
# cases that must fail the check
CHECK_ABSTRACT = python3 scripts/check_abstract.py --netlist $(VIEWS)/cpt.v --def $(BUILD)/final/final.def \
  --gds $(BUILD)/final/final.gds --outline $(BUILD)/floorplan/outline.tcl --settings flow/settings.tcl \
  --design $(DESIGN) --tech-lef $(TECH_LEF)

check-abstract: views gds
	$(CHECK_ABSTRACT) --lef $(VIEWS)/cpt.lef

check-abstract-cases: views gds
	@mkdir -p $(CHECKS)/abstract
	@for case in tests/cases/abstract_*.sed; do \
	  sed -f $$case $(VIEWS)/cpt.lef > $(CHECKS)/abstract/case.lef; \
	  if $(CHECK_ABSTRACT) --lef $(CHECKS)/abstract/case.lef > $(CHECKS)/abstract/case.log 2>&1; then \
	    echo "$$case: passed the abstract check, but must fail it"; exit 1; \
	  elif grep -q '^ABSTRACT FAIL' $(CHECKS)/abstract/case.log; then \
	    echo "$$case: fails as it must"; grep '^FAIL' $(CHECKS)/abstract/case.log; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# port timing of the two models against flat timing of the routed block, as a table
compare-models: views
	@mkdir -p $(CHECKS)/models
	python3 scripts/compare_models.py --views $(VIEWS) --netlist $(VIEWS)/cpt.v --spef $(VIEWS)/cpt.spef \
	  --out $(CHECKS)/models > $(CHECKS)/models/table.rst
	cat $(CHECKS)/models/table.rst

.PHONY: check-handoff check-handoff-cases check-abstract check-abstract-cases compare-models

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

# the RTL and testbench with ID[7:0] at the layout revision that the flow ties in, a copy made by
# patch with its own design.json; the routed layout is proved and judged against it
REVISION_SOURCE := build/revision/src
REVISION_RTL := $(addprefix $(REVISION_SOURCE)/,$(RTL_FILES))

.PHONY: revision-source revision-synth equivalence-case
revision-source: $(REVISION_SOURCE)/design.json
$(REVISION_SOURCE)/design.json: flow/revision.patch $(RTL_FILES) tb/cpt_model_pkg.sv tb/cpt_tb.sv $(DESIGN)
	rm -rf $(REVISION_SOURCE)
	mkdir -p $(REVISION_SOURCE)
	cp -r rtl tb $(REVISION_SOURCE)/
	patch -d $(REVISION_SOURCE) -p1 --no-backup-if-mismatch < flow/revision.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[2] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN) $(REVISION_SOURCE) $@

# the patched RTL synthesized, as a sign-off configuration on the patched copy takes it for its
# netlist comparison
revision-synth: build/revision/synth/synth.v
build/revision/synth/synth.v: $(REVISION_SOURCE)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) $@ $(TOP) $(REVISION_RTL) 2>&1 | tee $(@D)/synth.log

# the routed, scan-stitched netlist against the patched RTL
equivalence: $(BUILD)/equivalence/proved
$(BUILD)/equivalence.stamp: $(BUILD)/final/final.def $(REVISION_SOURCE)/design.json tools/equivalence.sh \
  tools/equivalence.yaml.in FORCE
	$(call stamp)
$(BUILD)/equivalence/proved: $(BUILD)/equivalence.stamp
	$(EQUIVALENCE) $(BUILD)/final/final.v $(BUILD)/synth/stages $(BUILD)/equivalence $(REVISION_RTL) 2>&1 | \
	  tee $(BUILD)/equivalence.log
	touch $@

# a netlist copy whose revision bit 0 takes the other tie of its pair must be found different (5 minutes on the
# 2.0 layout)
equivalence-case: $(BUILD)/final/final.def $(REVISION_SOURCE)/design.json
	sed -f tests/cases/revision_tie_swapped.sed $(BUILD)/final/final.v > $(BUILD)/case.v
	! cmp -s $(BUILD)/case.v $(BUILD)/final/final.v
	$(EQUIVALENCE) $(BUILD)/case.v $(BUILD)/synth/stages $(BUILD)/equivalence-case $(REVISION_RTL) \
	  > $(BUILD)/equivalence-case.log 2>&1; status=$$?; tail -n 1 $(BUILD)/equivalence-case.log; \
	  if [ $$status -eq 1 ]; then echo "revision_tie_swapped: fails as it must"; \
	  else echo "revision_tie_swapped: status $$status, no difference found"; exit 1; fi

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
# and one mode to a session, on the sign-off run's own extraction at each corner
SIGNOFF_DIR := build/signoff/cpt
FINAL_REPORTS := $(BUILD)/reports/final

.PHONY: report-final
report-final: $(BUILD)/final/final.def flow/final_report.tcl scripts/path_summary.py
	@mkdir -p $(FINAL_REPORTS)
	@rm -f $(FINAL_REPORTS)/*
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$(SIGNOFF_DIR)/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	    LAYOUT_DB=$(BUILD)/final/final.odb REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DIR=$(FINAL_REPORTS) \
	      REPORT_SPEF=$$spef $(LAYOUT) flow/final_report.tcl > $(FINAL_REPORTS)/$${mode}_$$corner.log 2>&1 || \
	      { tail -n 5 $(FINAL_REPORTS)/$${mode}_$$corner.log; exit 1; }; \
	    cat $(FINAL_REPORTS)/$${mode}_$$corner.txt; \
	    python3 scripts/path_summary.py $(FINAL_REPORTS)/$${mode}_$${corner}_paths.rpt || exit 1; \
	  done; \
	done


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

# what CI runs on every landing
SIGNOFF_RUN = signoff run signoff/cpt.toml -j 8

ci:
	$(MAKE) revision-source
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) lockstep lockstep-cases peak-bench peak-bench-cases
	$(MAKE) route gds equivalence equivalence-case check-flow check-flow-cases check-floorplan check-floorplan-cases
	$(SIGNOFF_RUN) --early $(BUILD)/place/place.def --out build/signoff-early
	$(MAKE) check-xreset check-xreset-cases check-scan check-scan-cases report-regfile report-clock-tree
	$(MAKE) check-handoff check-handoff-cases check-abstract check-abstract-cases

# everything from an empty build folder, then the own checks, the whole sign-off, the final reports, the
# power windows and the gating check; a failing check stops none of the later ones, and the target fails at
# the end; SIGNOFF_OPTIONS=--record renews runs/signoff.csv from this run
signoff:
	rm -rf $(BUILD) build/revision build/checks build/signoff build/signoff-power-*
	$(MAKE) lockstep revision-synth route gds views equivalence
	status=0; \
	$(MAKE) -k check-flow check-floorplan check-xreset check-scan report-regfile check-handoff check-abstract \
	  compare-models || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) report-final report-hold report-clock-tree || status=1; \
	$(MAKE) -j 3 power-windows || status=1; \
	$(MAKE) gating || status=1; \
	exit $$status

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
