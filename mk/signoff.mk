# make signoff: every release from an empty build folder, built, checked and signed off in steps that make runs
# side by side once the steps they wait for have ended. A failing step stops only the steps that need its
# results, and the target fails at the end. SIGNOFF_OPTIONS=--record renews runs/signoff.csv from this run. Each
# step's time and peak memory go to build/steps/steps.tsv, the machine's memory to build/steps/memory.tsv, and
# the table of both to build/steps/steps.rst.
STEPS := build/steps
STEP_JOBS := 4
STEP_RUN := scripts/step_run.sh
STEP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# A step's make builds its targets one at a time, as the serial run did, and takes the stage stamps that exist
# as old files (-o). Every make call reruns a stamp's recipe, which rewrites the stamp through a temporary file
# beside it, and two steps doing that at once for one stamp can fail, or rebuild a stage that a third is reading.
# The top make's jobserver is kept from it.
STEP_STAMPS = $(foreach folder,$(BUILD) $(FILL) $(ECO),$(folder)/*.stamp $(folder)/*/*.stamp)
STEP_MAKE = env MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' $(MAKE) -f $(STEP_MAKEFILE) -j1 \
  $(addprefix -o ,$(wildcard $(STEP_STAMPS)))

SIGNOFF_2_0 = $(SIGNOFF_RUN) $(SIGNOFF_OPTIONS)
SIGNOFF_2_1 = signoff run signoff/cpt_2_1.toml -j 8 $(SIGNOFF_OPTIONS)
SIGNOFF_2_2 = signoff run signoff/cpt_2_2.toml -j 8 $(SIGNOFF_OPTIONS)

# $(1) the step, $(2) its make targets, $(3) the steps whose results it reads and which must have passed, $(4)
# the steps that it only waits for, and $(5) the variable of a command that takes the place of make. The step's
# file holds its status, or "skipped".
define step
STEP_NAMES += $(1)
$(STEPS)/$(1).done: $(foreach name,$(3) $(4),$(STEPS)/$(name).done)
	@$(if $(3),if grep -qvx 0 $(3:%=$(STEPS)/%.done); then \
	  echo "step $(1): skipped because $(3) did not all pass"; echo skipped > $$@; exit 0; fi; )\
	$$(STEP_RUN) $(1) $(if $(5),$$($(5)),$$(STEP_MAKE) $(2)); echo $$$$? > $$@
endef

# Heavy steps take turns in lanes: the whole sign-offs in one, the layout stages and then the idle and busy power
# windows in a second, and the frame windows in a third, which starts with the idle windows. A whole sign-off plans its
# tool runs against 80% of the machine's memory without seeing other processes, and one started beside the extra
# rules, two proofs and a power window was stopped by the kernel. In signoff-10, with the power windows in the
# second lane alone, the machine's peak was 33.15 GiB of 47 while 2.0's sign-off ran beside the 2.1 and 2.2 stages,
# and a power window's own peak was 1.78 GiB, so the third lane adds about 2 GiB. A lane's next turn waits for the
# previous one only to end, so that a failed sign-off holds back no other.
#
# Steps kept in order because the later one reads or writes what the earlier one writes:
#   gating and gating-cases, both in build/gating, since the cases read the dump that gating leaves
#   fill-timing and report-final-2.1, because both would extract build/fill/route/unfilled.spef, and
#   eco-timing and report-final-2.2 in build/eco
#   fill-timing and check-handoff-2.1, which reads the route/timing*.txt that fill-timing writes, and
#   eco-timing and check-handoff-2.2
#   each whole sign-off and the reports on its parasitics (report-final, report-hold, report-final-2.1, -2.2)
#   the idle and busy power windows of 2.1 and 2.2 and the power-fill and gating steps that read them
# Left side by side, since each writes files of its own in the shared folder: the reports in
# build/flow/reports, the density sweeps in build/checks/density and the two proofs in build/eco.
# report-clock-tree reads the flow's parasitics, not the sign-off's. The whole sign-offs write
# runs/signoff.csv under --record behind a file lock of their own. lockstep-cases and check-handoff-cases
# would write into the folders of lockstep and check-handoff, and are not steps.

# sources, lockstep and the benches of the RTL
$(eval $(call step,sources,revision-source revision-2.1-source revision-2.2-source))
$(eval $(call step,lockstep,lockstep))
$(eval $(call step,eco-bench,eco-bench))
$(eval $(call step,check-xreset,check-xreset))
$(eval $(call step,revision-synth,revision-synth,sources))
$(eval $(call step,revision-2.1-synth,revision-2.1-synth,sources))
$(eval $(call step,revision-2.2-synth,revision-2.2-synth,sources))

# release 2.0
$(eval $(call step,flow,route))
$(eval $(call step,gds,gds,flow))
$(eval $(call step,views,views,flow))
$(eval $(call step,equivalence,equivalence,sources flow))
$(eval $(call step,check-flow,check-flow,flow))
$(eval $(call step,check-floorplan,check-floorplan,flow))
$(eval $(call step,check-scan,check-scan,flow))
$(eval $(call step,report-regfile,report-regfile,flow))
$(eval $(call step,report-clock-tree,report-clock-tree,flow))
$(eval $(call step,check-handoff,check-handoff,views))
$(eval $(call step,check-abstract,check-abstract,views gds))
$(eval $(call step,compare-models,compare-models,views))
$(eval $(call step,signoff-2.0,,sources revision-synth flow gds,,SIGNOFF_2_0))
$(eval $(call step,report-final,report-final,flow,signoff-2.0))
$(eval $(call step,report-hold,report-hold,flow,signoff-2.0))
$(eval $(call step,power-idle,power-idle,sources revision-synth flow gds,eco))
$(eval $(call step,power-busy,power-busy,sources revision-synth flow gds,power-idle))
$(eval $(call step,power-frame,power-frame,sources revision-synth flow gds,eco))
$(eval $(call step,gating,gating,sources flow,power-idle))
$(eval $(call step,gating-cases,gating-cases,sources flow,gating))
$(eval $(call step,density-sweep-cases,density-sweep-cases,gds))

# release 2.1, the metal-only stage on 2.0's routed database
$(eval $(call step,fill,fill,flow))
$(eval $(call step,fill-timing,fill-timing,fill))
$(eval $(call step,views-2.1,views-2.1,fill))
$(eval $(call step,equivalence-2.1,equivalence-2.1,sources fill))
$(eval $(call step,check-handoff-2.1,check-handoff-2.1,views-2.1 fill-timing))
$(eval $(call step,check-abstract-2.1,check-abstract-2.1,views-2.1))
$(eval $(call step,compare-models-2.1,compare-models-2.1,views-2.1))
$(eval $(call step,signoff-2.1,,sources revision-2.1-synth fill,signoff-2.0,SIGNOFF_2_1))
$(eval $(call step,report-final-2.1,report-final-2.1,fill fill-timing,signoff-2.1))
$(eval $(call step,power-2.1-idle,power-2.1-idle,sources revision-2.1-synth fill,power-busy))
$(eval $(call step,power-2.1-busy,power-2.1-busy,sources revision-2.1-synth fill,power-2.1-idle))
$(eval $(call step,power-2.1-frame,power-2.1-frame,sources revision-2.1-synth fill,power-frame))
$(eval $(call step,gating-2.1,gating-2.1,sources fill,power-2.1-idle))
$(eval $(call step,power-fill,power-fill,fill,power-2.1-idle power-2.1-busy))
$(eval $(call step,check-fill-timing,check-fill-timing,fill fill-timing,power-fill report-final-2.1))
$(eval $(call step,check-fill-timing-cases,check-fill-timing-cases,fill fill-timing,power-fill report-final-2.1))
$(eval $(call step,density-sweep,density-sweep,fill))

# release 2.2, the metal-only ECO on 2.1's routed database
$(eval $(call step,eco,eco,fill))
$(eval $(call step,eco-timing,eco-timing,eco))
$(eval $(call step,views-2.2,views-2.2,eco))
$(eval $(call step,equivalence-2.2,equivalence-2.2,sources eco))
$(eval $(call step,equivalence-cases-2.2,equivalence-cases-2.2,sources eco))
$(eval $(call step,eco-masks,eco-masks,eco))
$(eval $(call step,eco-cases,eco-masks-cases eco-fill-cases,eco,eco-masks))
$(eval $(call step,eco-netlist-bench,eco-netlist-bench eco-netlist-bench-cases,sources eco))
$(eval $(call step,eco-reports,eco-paths spare-inventory,eco))
$(eval $(call step,check-handoff-2.2,check-handoff-2.2,views-2.2 eco-timing))
$(eval $(call step,check-abstract-2.2,check-abstract-2.2,views-2.2))
$(eval $(call step,compare-models-2.2,compare-models-2.2,views-2.2))
$(eval $(call step,check-abstract-unchanged,check-abstract-unchanged,views views-2.1 views-2.2))
$(eval $(call step,signoff-2.2,,sources revision-2.2-synth eco,signoff-2.1,SIGNOFF_2_2))
$(eval $(call step,report-final-2.2,report-final-2.2,eco eco-timing,signoff-2.2))
$(eval $(call step,power-2.2-idle,power-2.2-idle,sources revision-2.2-synth eco,power-2.1-busy))
$(eval $(call step,power-2.2-busy,power-2.2-busy,sources revision-2.2-synth eco,power-2.2-idle))
$(eval $(call step,power-2.2-frame,power-2.2-frame,sources revision-2.2-synth eco,power-2.1-frame))
$(eval $(call step,gating-2.2,gating-2.2,sources eco,power-2.2-idle))
$(eval $(call step,power-fill-2.2,power-fill-2.2,eco,power-2.2-idle power-2.2-busy))
$(eval $(call step,check-fill-timing-2.2,check-fill-timing-2.2,eco eco-timing,power-fill-2.2 report-final-2.2))
$(eval $(call step,density-sweep-2.2,density-sweep-2.2,eco))

# The memory sampler follows the top make, so that it also ends when the run is cut short. The last sign-off is
# named first, because make starts the ready steps in the order in which it meets them, and its lane is the
# longest chain of the run.
.PHONY: signoff signoff-steps
signoff:
	rm -rf $(BUILD) $(FILL) $(ECO) build/revision build/revision-2.1 build/revision-2.2 build/checks build/signoff \
	  build/signoff-power-* build/signoff-2.1-power-* build/signoff-2.2-power-* build/gating build/gating-2.1 \
	  build/gating-2.2 $(STEPS)
	mkdir -p $(STEPS)
	scripts/memory_sampler.sh $(STEPS)/memory.tsv $$PPID > $(STEPS)/memory.log 2>&1 & echo $$! > $(STEPS)/sampler.pid
	$(MAKE) -f $(STEP_MAKEFILE) -j $(STEP_JOBS) -k signoff-steps

signoff-steps: $(STEPS)/signoff-2.2.done $(STEP_NAMES:%=$(STEPS)/%.done)
	@if [ -f $(STEPS)/sampler.pid ]; then \
	  sampler=$$(cat $(STEPS)/sampler.pid); kill $$sampler; while kill -0 $$sampler 2> /dev/null; do sleep 1; done; \
	  rm $(STEPS)/sampler.pid; \
	fi
	python3 scripts/step_report.py $(STEPS)/steps.tsv $(STEPS)/memory.tsv > $(STEPS)/steps.rst
	@cat $(STEPS)/steps.rst
	@status=0; for name in $(STEP_NAMES); do \
	  result=$$(cat $(STEPS)/$$name.done); \
	  [ "$$result" = 0 ] || { echo "step $$name: $$result"; status=1; }; \
	done; exit $$status
