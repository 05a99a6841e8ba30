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
ROUTE_SCRIPTS := flow/route.tcl flow/report.tcl flow/route_checks.tcl flow/route_timing.tcl flow/shift_check.tcl \
  constraints/cpt_shift.sdc $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts route gds views equivalence check-floorplan check-floorplan-cases check-flow check-flow-cases clean FORCE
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

# global and detailed routing, fill, final database and netlist
route: $(BUILD)/final/final.def $(BUILD)/route.png
$(BUILD)/route/route.stamp: $(BUILD)/cts/cts.def $(FLOW_COMMON) $(ROUTE_SCRIPTS) FORCE
	$(call stamp)
$(BUILD)/final/final.def: $(BUILD)/route/route.stamp
	@mkdir -p $(@D)
	rm -f $(BUILD)/route/*.txt $(BUILD)/route/*.rpt
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/route_timing.tcl 2>&1 | tee $(BUILD)/route/route_timing.log
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/shift_check.tcl 2>&1 | tee $(BUILD)/route/shift_check.log
	{ cat $(BUILD)/cts/timing.txt; tail -q -n +2 $(addprefix $(BUILD)/route/,timing_global.txt timing_global_repaired.txt \
	  timing.txt timing_shift.txt); } > $(BUILD)/timing_by_stage.txt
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
CHECK_HANDOFF = python3 scripts/check_handoff.py --netlist $(VIEWS)/cpt.v --spef $(VIEWS)/cpt.spef --flow $(BUILD)/route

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

# the routed, scan-stitched netlist against the RTL
equivalence: $(BUILD)/equivalence/proved
$(BUILD)/equivalence.stamp: $(BUILD)/final/final.def $(RTL_FILES) tools/equivalence.sh tools/equivalence.yaml.in FORCE
	$(call stamp)
$(BUILD)/equivalence/proved: $(BUILD)/equivalence.stamp
	$(EQUIVALENCE) $(BUILD)/final/final.v $(BUILD)/synth/stages $(BUILD)/equivalence $(RTL_FILES) 2>&1 | tee $(BUILD)/equivalence.log
	touch $@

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


# ECO 1 on the routed 1.0 database: layout revision in ID, spare cells, hold on the sign-off's
# fast-corner parasitics. The RTL and testbench change is a patch on a copy; the 1.0 flow is unchanged.
ECO := build/eco1
ECO_SOURCE := $(ECO)/src
SIGNOFF_START := build/signoff/cpt
SIGNOFF_ECO = signoff run signoff/cpt_eco1.toml -j 8

.PHONY: eco eco-source eco-views
eco: $(ECO)/final/final.gds $(ECO).png $(ECO)_spares.png

eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: eco/eco1.patch $(RTL_FILES) tb/cpt_model_pkg.sv tb/cpt_tb.sv $(DESIGN)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < eco/eco1.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[2] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN) $(ECO_SOURCE) $@

$(ECO)/synth/synth.v: $(ECO_SOURCE)/design.json tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) $@ $(TOP) $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) 2>&1 | tee $(@D)/synth.log

# the sign-off's own extraction of the 1.0 layout; make signoff has it from the 1.0 run
$(SIGNOFF_START)/parasitics/fast_1p32V_m40C.spef:
	signoff run signoff/cpt.toml -j 8 --only slack --out $(SIGNOFF_START)

$(ECO)/eco.stamp: $(BUILD)/final/final.def $(SIGNOFF_START)/parasitics/fast_1p32V_m40C.spef flow/settings.tcl \
  flow/libraries.tcl flow/report.tcl constraints/cpt_func.sdc eco/eco1.tcl eco/settings.tcl FORCE
	$(call stamp)
$(ECO)/final/final.def: $(ECO)/eco.stamp $(ECO)/synth/synth.v
	@mkdir -p $(ECO)/final $(ECO)/route
	BUILD_DIR=$(BUILD) ECO_DIR=$(ECO) SIGNOFF_SPEF_SLOW=$(SIGNOFF_START)/parasitics/slow_1p08V_125C.spef \
	  SIGNOFF_SPEF_FAST=$(SIGNOFF_START)/parasitics/fast_1p32V_m40C.spef $(LAYOUT) eco/eco1.tcl 2>&1 | tee $(ECO)/eco1.log
	cat $(ECO)/eco1_report.txt
$(ECO)/final/final.gds: $(ECO)/final/final.def flow/stream.py
	$(STREAM) -rd def_file=$< -rd gds_file=$@ -r flow/stream.py 2>&1 | tee $(ECO)/final/stream.log
	grep -q '^stream: wrote' $(ECO)/final/stream.log
# hold at the fast corner by the kind of endpoint, on the sign-off's own extraction, before and after the ECO
.PHONY: report-hold
report-hold: flow/hold_classes.tcl
	@mkdir -p $(BUILD)/reports
	LAYOUT_DB=$(BUILD)/final/final.odb REPORT_SPEF=$(SIGNOFF_START)/parasitics/fast_1p32V_m40C.spef REPORT_SLACK_MAX=0.2 \
	  REPORT=$(BUILD)/reports/hold_classes.txt $(LAYOUT) flow/hold_classes.tcl > $(BUILD)/reports/hold_classes.log 2>&1
	LAYOUT_DB=$(ECO)/final/final.odb REPORT_SPEF=build/signoff/cpt_eco1/parasitics/fast_1p32V_m40C.spef REPORT_SLACK_MAX=0.2 \
	  REPORT=$(ECO)/hold_classes.txt $(LAYOUT) flow/hold_classes.tcl > $(ECO)/hold_classes.log 2>&1
	cat $(BUILD)/reports/hold_classes.txt $(ECO)/hold_classes.txt

# the ECO netlist against the patched RTL, in functional mode as for 1.0
.PHONY: eco-equivalence eco-equivalence-case
eco-equivalence: $(ECO)/final/final.def
	$(EQUIVALENCE) $(ECO)/final/final.v $(ECO)/synth/stages $(ECO)/equivalence $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) \
	  2>&1 | tee $(ECO)/equivalence.log

# a netlist copy whose revision bit 0 takes the other tie of its pair must be found different; the
# search takes about 25 minutes before it ends, so CI leaves this case out
eco-equivalence-case: $(ECO)/final/final.def
	sed -f tests/cases/eco_revision_tie_swapped.sed $(ECO)/final/final.v > $(ECO)/case.v
	! cmp -s $(ECO)/case.v $(ECO)/final/final.v
	$(EQUIVALENCE) $(ECO)/case.v $(ECO)/synth/stages $(ECO)/equivalence-case $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) \
	  > $(ECO)/equivalence-case.log 2>&1; status=$$?; tail -n 1 $(ECO)/equivalence-case.log; \
	  if [ $$status -eq 1 ]; then echo "eco_revision_tie_swapped: fails as it must"; \
	  else echo "eco_revision_tie_swapped: status $$status, no difference found"; exit 1; fi

# the ECO layout's worst paths, clock arrivals, SRAM reads and register file, as report-final gives them
# for 1.0, on the ECO sign-off run's own extraction
.PHONY: eco-report-final
eco-report-final:
	$(MAKE) BUILD=$(ECO) SIGNOFF_DIR=build/signoff/cpt_eco1 -o $(ECO)/final/final.def report-final

# power in windows of the bench runs, over back-to-back dumps, between dumps and over a power frame, on
# each layout that the last make signoff built (doc/integration.rst, "Power"); each window is a
# configuration of its own with its own output folder, and make -j 3 runs three at a time
POWER_WINDOWS := busy idle frame
POWER_1_0 := $(addprefix power-,$(POWER_WINDOWS))
POWER_1_1 := $(addprefix eco1-power-,$(POWER_WINDOWS))
.PHONY: power-windows $(POWER_1_0) $(POWER_1_1)
power-windows: $(POWER_1_0) $(POWER_1_1)
$(POWER_1_0): power-%:
	signoff run signoff/cpt_power_$*.toml -j 4 --only power --out build/signoff-power-$* > build/signoff-power-$*.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff-power-$*.log; exit $$status
$(POWER_1_1): eco1-power-%:
	signoff run signoff/cpt_eco1_power_$*.toml -j 4 --only power --out build/signoff-eco1-power-$* \
	  > build/signoff-eco1-power-$*.log 2>&1; status=$$?; tail -n 3 build/signoff-eco1-power-$*.log; exit $$status

# the ECO's final timing and hand-off views, made and checked by the 1.0 rules on the ECO's folder; the
# views are made afresh each time, since the sub-make takes the ECO's layout as given
eco-views: $(ECO)/final/final.gds
	@rm -rf $(ECO)/views $(ECO)/checks
	@mkdir -p $(ECO)/floorplan $(ECO)/route
	cp $(BUILD)/floorplan/outline.tcl $(ECO)/floorplan/outline.tcl
	BUILD_DIR=$(ECO) $(LAYOUT) flow/route_timing.tcl 2>&1 | tee $(ECO)/route/route_timing.log
	BUILD_DIR=$(ECO) $(LAYOUT) flow/shift_check.tcl 2>&1 | tee $(ECO)/route/shift_check.log
	$(MAKE) BUILD=$(ECO) CHECKS=$(ECO)/checks -o $(ECO)/final/final.def -o $(ECO)/final/final.gds \
	  views check-handoff check-abstract compare-models

$(ECO).png: $(ECO)/final/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(ECO)/picture.log 2>&1

# where the spares and the revision cells stand: a copy of the DEF with only them and the macros
$(ECO)_spares.png: $(ECO)/final/final.def eco/spare_def.py flow/picture.tcl
	python3 eco/spare_def.py $< $(ECO)/spares.def
	LAYOUT_DEF=$(ECO)/spares.def LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(ECO)/spares_picture.log 2>&1

# what CI runs on every landing
SIGNOFF_RUN = signoff run signoff/cpt.toml -j 8

ci:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) route gds equivalence check-flow check-flow-cases check-floorplan check-floorplan-cases
	$(SIGNOFF_RUN) --early $(BUILD)/place/place.def --out build/signoff-early
	$(MAKE) check-xreset check-xreset-cases check-scan check-scan-cases report-regfile report-clock-tree
	$(MAKE) check-handoff check-handoff-cases check-abstract check-abstract-cases
	$(MAKE) eco eco-equivalence eco-views

# everything from an empty build folder, then the whole sign-off and the own checks
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv from this run
signoff:
	rm -rf $(BUILD) $(ECO) build/checks build/signoff
	$(MAKE) route gds views equivalence check-flow check-floorplan check-xreset check-scan report-regfile \
	  check-handoff check-abstract compare-models
	$(SIGNOFF_RUN) $(SIGNOFF_OPTIONS)
	$(MAKE) report-final
	$(MAKE) eco eco-equivalence eco-views
	$(SIGNOFF_ECO) $(SIGNOFF_OPTIONS)
	$(MAKE) report-hold

.PHONY: bench ci signoff
