# make signoff: the release from an empty build folder, at both clock grades, built, checked and signed off in steps that make runs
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
STEP_STAMPS = $(foreach folder,$(BUILD) $(FILL),$(folder)/*.stamp $(folder)/*/*.stamp)
STEP_MAKE = env MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' $(MAKE) -f $(STEP_MAKEFILE) -j1 \
  $(addprefix -o ,$(wildcard $(STEP_STAMPS)))

SIGNOFF_147 = signoff run signoff/cpt147.toml -j 8 $(SIGNOFF_OPTIONS)
SIGNOFF_130 = signoff run signoff/cpt.toml -j 8 $(SIGNOFF_OPTIONS)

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

# Heavy steps take turns in lanes: the two whole sign-offs in one, the layout stages and then the speed grade's
# power windows in a second, and the 130.944 MHz windows in a third. A whole sign-off plans its tool runs against 80%
# of the machine's memory without seeing other processes, and one started beside the extra rules, two proofs and a
# power window was stopped by the kernel, so no two whole sign-offs run at once. A power window's own peak was
# 1.78 GiB. A lane's next turn waits for the previous one only to end, so that a failed sign-off holds back no other.
#
# Steps kept in order because the later one reads or writes what the earlier one writes:
#   gating and gating-cases, both in build/gating, since the cases read the dump that gating leaves
#   fill-timing and report-final-fill, because both would extract build/fill/route/unfilled.spef
#   fill-timing and check-handoff, which reads the route/timing*.txt that fill-timing writes
#   the speed grade's sign-off and the reports on its parasitics (report-final-fill, report-hold)
#   the idle and busy power windows of the speed grade and the power-fill and gating steps that read them
#   the two proofs and their cases, which each take 8 threads
# The whole sign-offs write runs/signoff.csv under --record behind a file lock of their own. lockstep-cases and
# check-handoff-cases would write into the folders of lockstep and check-handoff, and are not steps.

# sources, lockstep and the benches of the RTL
$(eval $(call step,sources,revision-source))
$(eval $(call step,lockstep,lockstep))
$(eval $(call step,check-xreset,check-xreset))
$(eval $(call step,bridge-reset,bridge-reset bridge-reset-cases))
$(eval $(call step,revision-synth,revision-synth,sources))

# the flow, the fill and the views
$(eval $(call step,flow,route,sources))
$(eval $(call step,gds,gds,flow))
$(eval $(call step,fill,fill,flow))
$(eval $(call step,fill-timing,fill-timing,fill))
$(eval $(call step,grade-paths,grade-paths,fill))
$(eval $(call step,views,views,fill))
$(eval $(call step,check-flow,check-flow,flow))
$(eval $(call step,check-floorplan,check-floorplan,flow))
$(eval $(call step,check-scan,check-scan,flow))
$(eval $(call step,report-regfile,report-regfile,flow))
$(eval $(call step,report-clock-tree,report-clock-tree,flow))
$(eval $(call step,spare-inventory,spare-inventory,fill))
$(eval $(call step,check-handoff,check-handoff,views fill-timing))
$(eval $(call step,check-abstract,check-abstract,views))
$(eval $(call step,check-pins,check-pins check-pins-cases,views))
$(eval $(call step,compare-models,compare-models,views))
$(eval $(call step,density-sweep,density-sweep,fill))
$(eval $(call step,density-sweep-cases,density-sweep-cases,gds))

# proofs of the filled layout's netlist: from reset and register by register, each with its bad input
$(eval $(call step,equivalence,equivalence,sources fill))
$(eval $(call step,equivalence-case,equivalence-case,sources fill,equivalence))
$(eval $(call step,equivalence-paired,equivalence-paired,sources fill,equivalence-case))
$(eval $(call step,equivalence-paired-case,equivalence-paired-case,sources fill,equivalence-paired))

# the whole sign-offs, at the speed grade and at 130.944 MHz, and the reports on their parasitics
$(eval $(call step,signoff-147,,sources revision-synth fill,,SIGNOFF_147))
$(eval $(call step,signoff-130,,sources revision-synth fill,signoff-147,SIGNOFF_130))
$(eval $(call step,report-final-fill,report-final-fill,fill fill-timing,signoff-147))
$(eval $(call step,report-hold,report-hold,fill,signoff-147))
$(eval $(call step,report-final-130,report-final-130,fill,signoff-130))

# power windows, gating, and the power and timing with fill
$(eval $(call step,power147-idle,power147-idle,sources revision-synth fill,fill-timing))
$(eval $(call step,power147-busy,power147-busy,sources revision-synth fill,power147-idle))
$(eval $(call step,power147-frame,power147-frame,sources revision-synth fill,power147-busy))
$(eval $(call step,power-idle,power-idle,sources revision-synth fill,views))
$(eval $(call step,power-busy,power-busy,sources revision-synth fill,power-idle))
$(eval $(call step,power-frame,power-frame,sources revision-synth fill,power-busy))
$(eval $(call step,gating,gating,sources fill,power147-idle))
$(eval $(call step,gating-cases,gating-cases,sources fill,gating))
$(eval $(call step,power-fill,power-fill,fill,power147-idle power147-busy))
$(eval $(call step,check-fill-timing,check-fill-timing,fill fill-timing,power-fill report-final-fill))
$(eval $(call step,check-fill-timing-cases,check-fill-timing-cases,fill fill-timing,power-fill report-final-fill))

# The memory sampler follows the top make, so that it also ends when the run is cut short. The last sign-off is
# named first, because make starts the ready steps in the order in which it meets them, and its lane is the
# longest chain of the run.
.PHONY: signoff signoff-steps
signoff:
	rm -rf $(BUILD) $(FILL) build/revision build/checks build/signoff build/signoff-power-* build/signoff-power147-* \
	  build/gating build/paired $(STEPS)
	mkdir -p $(STEPS)
	scripts/memory_sampler.sh $(STEPS)/memory.tsv $$PPID > $(STEPS)/memory.log 2>&1 & echo $$! > $(STEPS)/sampler.pid
	$(MAKE) -f $(STEP_MAKEFILE) -j $(STEP_JOBS) -k signoff-steps

signoff-steps: $(STEPS)/signoff-130.done $(STEP_NAMES:%=$(STEPS)/%.done)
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
