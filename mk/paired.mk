# register-by-register proof of a routed netlist against its RTL copy, and the bad input that it must find
# different: the netlist with two inputs of a gate in the lock register's data cone exchanged. The builds are
# read as they stand and never renewed from here, so point these at the release to be checked.
PAIRED_NETLIST ?= build/eco/final/final.v
PAIRED_SOURCE ?= build/revision-2.2/src
PAIRED_STAGES ?= build/flow/synth/stages
PAIRED_DIR ?= build/paired
PAIRED_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAIRED_RTL = $(addprefix $(PAIRED_SOURCE)/,$(RTL_FILES))

define paired_inputs
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo "$@: EQUIVALENCE_PAIRED names no command"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files read from $(DESIGN)"; exit 1; }
	@for input in $(1) $(PAIRED_STAGES) $(PAIRED_RTL); do \
	  test -e $$input || { echo "$@: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(PAIRED_DIR)
endef

.PHONY: equivalence-paired equivalence-paired-case
equivalence-paired:
	$(call paired_inputs,$(PAIRED_NETLIST))
	@$(EQUIVALENCE_PAIRED) $(PAIRED_NETLIST) $(PAIRED_STAGES) $(PAIRED_DIR)/proof $(PAIRED_RTL) > $(PAIRED_DIR)/proof.log 2>&1; \
	  status=$$?; grep '^equivalence:' $(PAIRED_DIR)/proof.log | grep -v 'register bits\|holds the complement'; \
	  if [ $$status -ne 0 ]; then echo "$@: status $$status, see $(PAIRED_DIR)/proof.log"; exit 1; fi

equivalence-paired-case: scripts/lock_gate_case.py
	$(call paired_inputs,$(PAIRED_NETLIST) $(PAIRED_LIBERTY))
	python3 scripts/lock_gate_case.py --netlist $(PAIRED_NETLIST) --liberty $(PAIRED_LIBERTY) --output $(PAIRED_DIR)/case.v | \
	  tee $(PAIRED_DIR)/case_made.log
	@register=$$(sed -n 's/^lock gate case: register \\\{0,1\}\([^ $$]*\).*/\1/p' $(PAIRED_DIR)/case_made.log); \
	  test -n "$$register" || { echo "lock gate case: the case names no register"; exit 1; }; \
	  $(EQUIVALENCE_PAIRED) $(PAIRED_DIR)/case.v $(PAIRED_STAGES) $(PAIRED_DIR)/case $(PAIRED_RTL) > $(PAIRED_DIR)/case.log 2>&1; \
	  status=$$?; grep '^equivalence:' $(PAIRED_DIR)/case.log | grep -v 'register bits\|holds the complement'; \
	  if [ $$status -ne 1 ]; then echo "lock gate case: status $$status, no difference found"; exit 1; \
	  elif grep -qF "difference at register $$register," $(PAIRED_DIR)/case.log || \
	       ! grep -q '^equivalence: difference at register' $(PAIRED_DIR)/case.log; then \
	    echo "lock gate case: fails as it must"; \
	  else echo "lock gate case: a difference was found, but not at $$register"; exit 1; fi
