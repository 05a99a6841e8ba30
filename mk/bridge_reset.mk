# AHB writes and reads, alone and right after another, that meet short and long core resets, and a core reset held
# while clk_core stops, at both core clock periods, and the bad copies of the RTL that the bench must fail on
BRIDGE_RESET = $(CHECKS)/bridge-reset
BRIDGE_RESET_PERIODS := 7.637 6.788
BRIDGE_RESET_CASES = $(wildcard tests/cases/bridge_reset_*.sed)
BRIDGE_RESET_RUN = $(SIMULATE) $(1)/period$(3).log bridge_reset_tb -DFUNCTIONAL $(SRAM_MODELS) \
  tb/models/sg13g2_slgcp_1.v $(2) tests/bridge_reset_tb.sv +core_period=$(3)

.PHONY: bridge-reset bridge-reset-cases
bridge-reset:
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files read from $(DESIGN)"; exit 1; }
	@status=0; for period in $(BRIDGE_RESET_PERIODS); do \
	  rm -f $(BRIDGE_RESET)/period$$period.log; \
	  $(call BRIDGE_RESET_RUN,$(BRIDGE_RESET),$(RTL_FILES),$$period) > /dev/null; run=$$?; \
	  grep -E '^bridge reset: ' $(BRIDGE_RESET)/period$$period.log; \
	  if [ $$run -eq 0 ] && grep -q '^BRIDGE RESET PASS' $(BRIDGE_RESET)/period$$period.log; then \
	    echo "core period $$period ns: $$(grep '^BRIDGE RESET PASS' $(BRIDGE_RESET)/period$$period.log)"; \
	  elif grep -q 'BRIDGE RESET FAIL' $(BRIDGE_RESET)/period$$period.log; then \
	    grep -E '^bridge reset fail' $(BRIDGE_RESET)/period$$period.log | head -n 20; \
	    echo "core period $$period ns: $$(grep -o 'BRIDGE RESET FAIL.*' $(BRIDGE_RESET)/period$$period.log)"; status=1; \
	  else \
	    echo "core period $$period ns: the simulation did not run (status $$run)"; status=1; \
	  fi; \
	done; exit $$status

# A case passes when the bench fails at either period. A case that leaves the RTL as it is, or a run that ends
# without a verdict, is an error.
bridge-reset-cases:
	@test -n "$(BRIDGE_RESET_CASES)" || { echo "$@: no case matches tests/cases/bridge_reset_*.sed"; exit 1; }
	@for case in $(BRIDGE_RESET_CASES); do \
	  folder=$(BRIDGE_RESET)/case/$$(basename $$case .sed); \
	  rm -rf $$folder; changed=0; \
	  for file in $(RTL_FILES); do \
	    mkdir -p $$folder/$$(dirname $$file); sed -f $$case $$file > $$folder/$$file || exit 1; \
	    cmp -s $$file $$folder/$$file || changed=1; \
	  done; \
	  if [ $$changed -eq 0 ]; then echo "$$case: changes no RTL file"; exit 1; fi; \
	  failed=0; \
	  for period in $(BRIDGE_RESET_PERIODS); do \
	    $(call BRIDGE_RESET_RUN,$$folder,$(addprefix $$folder/,$(RTL_FILES)),$$period) > /dev/null; \
	    if grep -q 'BRIDGE RESET FAIL' $$folder/period$$period.log; then \
	      failed=1; \
	      echo "$$case: core period $$period ns: $$(grep -o 'BRIDGE RESET FAIL.*' $$folder/period$$period.log)"; \
	      grep -E '^bridge reset fail' $$folder/period$$period.log | head -n 3; \
	    elif grep -q '^BRIDGE RESET PASS' $$folder/period$$period.log; then \
	      echo "$$case: core period $$period ns: passed"; \
	    else \
	      echo "$$case: core period $$period ns: the simulation did not run"; exit 1; \
	    fi; \
	  done; \
	  if [ $$failed -eq 0 ]; then echo "$$case: passed the bridge reset bench, but must fail it"; exit 1; fi; \
	  echo "$$case: fails as it must"; \
	done
