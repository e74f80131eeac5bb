# Sign-off from a clean build

SIGNOFF_OUT ?= build/signoff/sora_btag_full

# The project's own checks, as make targets on the final database and netlist
SIGNOFF_PROJECT_CHECKS ?= scan-shift four-state stage-slack targets

.PHONY: signoff signoff-rebuild signoff-run

# Rebuild synthesis and every layout stage from nothing, through the GDS
signoff-rebuild:
	@echo "== clean rebuild of sora_btag, LANES=$(LANES)"
	rm -rf $(SYNTH_WORK) $(FLOW_BUILD)
	$(MAKE) synth
	$(MAKE) gds views

# Run the command (which writes its figures to runs/signoff.csv) and the project's scripts, and fail
# at the end if any of them failed
signoff-run:
	@status=0; \
	echo "== signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) --record || status=1; \
	for check in $(SIGNOFF_PROJECT_CHECKS); do \
	  echo "== make $$check"; \
	  $(MAKE) $$check SCAN_SHIFT_DB=$(FLOW_BUILD)/6_final.odb STAGE_DB=$(FLOW_BUILD)/6_final.odb \
	    TARGETS_DB=$(FLOW_BUILD)/6_final.odb FOUR_STATE_NETLIST=$(FLOW_BUILD)/6_final.odb || { echo "FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

signoff:
	$(MAKE) signoff-rebuild
	$(MAKE) signoff-run
